set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# PORT BUFFERS
# The port buffers are made here rather than by the stage, so that they can join the regions below.
buffer_ports

# PORT REGISTERS
# Every stream and CSR port is registered next to its pin. Left free, the placer pulled the port
# registers towards the logic that they feed, up to 2.3 mm from their pins in the third route, and the
# long port nets then needed repair buffers that missed the capacitance limit. Each port's registers
# and buffers are therefore placed at the nearest free sites to its pin and held there (FIRM) through
# global placement, after which flow/port_release.tcl lets repair resize them and the detailed placer
# legalize them. Fences did not serve: the global placer counted the cells inside them that did not
# belong to them as fixed and diverged (GPL-0304).
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# The flops and buffers between a port and its first registers, or its last one for an output
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend cells $inst
      }
      if {![is_buffer $inst]} break
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    }
    return $cells
  }
  set front [list $net]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend cells $inst
        } elseif {[is_buffer $inst]} {
          lappend cells $inst
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return $cells
}

# FREE SITES
# Rows by their y, each with the x spans taken so far. SRAMs and their halos are blocked.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [[$row getSite] getHeight] \
    [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set halo [expr {round($::env(SPF_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
array set taken {}
foreach row $rows {
  set taken([lindex $row 0]) {}
}
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  foreach row $rows {
    lassign $row y xmin xmax site height orient
    if {$y + $height <= $y0 || $y >= $y1} continue
    lappend taken($y) [list $x0 $x1]
  }
}

# The free x in a row nearest to target for a cell of this width, or "" if none within reach
proc nearest_free {row target width} {
  upvar taken taken
  lassign $row y xmin xmax site height orient
  set spans [lsort -integer -index 0 $taken($y)]
  set inside [expr {min(max($target, $xmin), $xmax - $width)}]
  set candidates [list [expr {$xmin + (($inside - $xmin) / $site) * $site}]]
  foreach span $spans {
    lassign $span x0 x1
    lappend candidates [expr {$xmin + (($x0 - $width - $xmin) / $site) * $site}]
    lappend candidates [expr {$xmin + (($x1 - $xmin + $site - 1) / $site) * $site}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $xmin || $x + $width > $xmax} continue
    set free 1
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

set placed 0
set distance 0.0
set farthest ""
set ::spf_port_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(cur|ref|prev|out|csr)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [port_cells $bterm] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set width [[$inst getMaster] getWidth]
    set best ""
    set by_distance [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $pin_y)}] $row}]]
    foreach entry $by_distance {
      lassign $entry dy row
      if {$best ne "" && $dy > [lindex $best 0]} break
      set x [nearest_free $row [expr {$pin_x - $width / 2}] $width]
      if {$x eq ""} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x [lindex $row 0] [lindex $row 5]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 961 "No free site for [$inst getName] near [$bterm getName]."
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[[$inst getBBox] yMin] != $y || [[$inst getBBox] xMin] != $x} {
      utl::error FLW 962 "[$inst getName] did not land at its site."
    }
    $inst setPlacementStatus FIRM
    lappend ::spf_port_cells [$inst getName]
    lappend taken($y) [list $x [expr {$x + $width}]]
    if {double($cost) / $dbu > $distance} {
      set distance [expr {double($cost) / $dbu}]
      set farthest "[$inst getName] ([$bterm getName])"
    }
    incr placed
  }
}
utl::report [format "Placed %d port registers and buffers beside their pins, at most %.1f um away (%s)." \
  $placed $distance $farthest]
