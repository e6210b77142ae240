# SRAM ANTENNA DIODES
# OpenROAD's antenna check sees an SRAM only through its LEF, and the kit's deck counts a diode that
# only a higher metal joins, so nets across an SRAM edge can break the rule in the GDS while both pass.
# Every SRAM input and every gate that an SRAM drives therefore gets an sg13g2_antennanp of its own on
# its net, placed just outside the SRAM's halo or beside the gate. Each pin is matched to the nearest
# free diode of its net within reach, and only the unmatched pins get one, so the pass can run again
# after repair has split a net or legalization has spread the diodes. The caller legalizes.
namespace eval spf_diodes {
  variable master sg13g2_antennanp
  variable pin_reach 120.0    ;# um from an SRAM input, past its 20 um halo
  variable gate_reach 40.0    ;# um from a gate that an SRAM drives
  variable count 0
}

proc spf_diodes::is_diode {iterm} {
  variable master
  return [expr {[[[$iterm getInst] getMaster] getName] eq $master}]
}

proc spf_diodes::position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Pins to protect, by net: {iterm kind} with kind pin (an SRAM input) or gate (driven by an SRAM)
proc spf_diodes::targets {} {
  set targets [dict create]
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        dict lappend targets $net [list $iterm pin]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[$sink getIoType] ne "INPUT" || [is_diode $sink] || [[[$sink getInst] getMaster] isBlock]} continue
          dict lappend targets $net [list $sink gate]
        }
      }
    }
  }
  return $targets
}

# Matches each target of a net to the nearest free diode within reach and returns the unmatched ones
proc spf_diodes::unmatched {net pins} {
  variable pin_reach
  variable gate_reach
  set dbu [[ord::get_db_block] getDefUnits]
  set free {}
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend free [[$iterm getInst] getLocation]
    }
  }
  set left {}
  foreach target $pins {
    lassign $target iterm kind
    lassign [position $iterm] x y
    set reach [expr {($kind eq "pin" ? $pin_reach : $gate_reach) * $dbu}]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $free]} {incr index} {
      lassign [lindex $free $index] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend left $target
    } else {
      set free [lreplace $free $best $best]
    }
  }
  return $left
}

proc spf_diodes::add {net x y} {
  variable master
  variable count
  set block [ord::get_db_block]
  while {[$block findInst sram_diode_[incr count]] ne "NULL"} {}
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
}

# Adds the missing diodes and returns their number at SRAM inputs and at driven gates
proc spf_diodes::place {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {$::env(SPF_HALO) * $dbu}]
  set diode [[ord::get_db] findMaster $::spf_diodes::master]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set added [dict create pin 0 gate 0]
  dict for {net pins} [targets] {
    foreach target [unmatched $net $pins] {
      lassign $target iterm kind
      lassign [position $iterm] x y
      if {$kind eq "pin"} {
        # Straight off the pin's edge, outside the halo
        set box [[$iterm getInst] getBBox]
        set edges [list \
          [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
          [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] \
          [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $width}] $y] \
          [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
        add $net {*}[lindex [lsort -real -stride 2 -index 0 $edges] 1]
      } else {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        add $net [expr {$x + [[$inst getMaster] getWidth]}] $y
      }
      dict incr added $kind
    }
  }
  utl::report "Antenna diodes added: [dict get $added pin] at SRAM inputs, [dict get $added gate] at gates that SRAMs drive."
  return [list [dict get $added pin] [dict get $added gate]]
}

# SRAM inputs and driven gates without a diode of their own within reach, as instance/pin names
proc spf_diodes::missing {} {
  set names {}
  dict for {net pins} [targets] {
    foreach target [unmatched $net $pins] {
      set iterm [lindex $target 0]
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $names
}
