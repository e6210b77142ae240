set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc sram_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_${name}_ram*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 921 "No SRAM u_${name}_ram to place the slices against."
}

# SLICED REGISTERS
# slice(lane,register,bit) holds the flop of each lane register bit, and window(tap,bit) that of each
# window bit once the taps are in order. A register that synthesis rebuilt after flattening, such as
# the last normalizer slot with its constant shift input, is named after the port that it drives,
# which is the register's name without _q.
array unset slice
array unset window
set tap_bits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {(?:^|\.)u_corr\.g_lane\[(\d+)\]\.u_(?:lane|slot)\.([sn]_(?:cr|r|rr))(?:_q)?\[(\d+)\]} $name -> lane register bit]} {
    set slice($lane,${register}_q,$bit) $inst
  } elseif {[regexp {(?:^|\.)u_corr\.u_window\.tap_q(?:\[\d+\])*\[(\d+)\]} $name -> bit]} {
    lappend tap_bits $inst
    set byte_bit($inst) [expr {$bit % 8}]
  }
}

set lanes 0
foreach key [array names slice] {
  set lanes [expr {max($lanes, [lindex [split $key ,] 0] + 1)}]
}
set taps [expr {16 + $lanes - 1}]
if {$lanes < 13 || $lanes > 21} {
  utl::error FLW 922 "Found $lanes lanes, where 13 to 21 are expected."
}

# TAP ORDER
# Synthesis may keep the window as tap_q[k][b] or turn it into a memory of wider words, so the order
# is taken from the shift itself: tap 0 feeds no other tap, and tap k+1 feeds tap k. The bit is the
# last index within its byte. Buffers and delay cells are looked through and scan data pins left
# out, so that the order is also found in the repaired and stitched netlist of the hand-off.
proc net_sinks {net} {
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT" || [[$sink getMTerm] getName] eq "SCD"} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm X]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [$output getNet] ne "NULL"} {
      lappend sinks {*}[net_sinks [$output getNet]]
    } else {
      lappend sinks $sink
    }
  }
  return $sinks
}

proc clocked_sinks {inst depth} {
  set found {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach sink [net_sinks $net] {
          set other [$sink getInst]
          if {[dict exists $seen [$other getName]]} continue
          dict set seen [$other getName] 1
          if {[[$other getMaster] findMTerm CLK] ne "NULL"} {
            lappend found $other
          } elseif {![[$other getMaster] isBlock]} {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $found
}

array unset fed_by
set heads {}
foreach inst $tap_bits {
  set targets {}
  foreach sink [clocked_sinks $inst 3] {
    if {[info exists byte_bit($sink)]} {
      lappend targets $sink
    }
  }
  if {![llength $targets]} {
    lappend heads $inst
  } elseif {[llength $targets] == 1} {
    set fed_by([lindex $targets 0]) $inst
  } else {
    utl::error FLW 923 "Window bit [$inst getName] shifts into [llength $targets] taps."
  }
}
if {[llength $heads] != 8} {
  utl::error FLW 929 "Found [llength $heads] window bits that feed no other tap, not the 8 of tap 0."
}
foreach inst $heads {
  for {set tap 0} {$tap < $taps} {incr tap} {
    set window($tap,$byte_bit($inst)) $inst
    if {![info exists fed_by($inst)]} break
    set inst $fed_by($inst)
  }
}

# Synthesis drops a register bit that nothing reads. Its site stays empty.
set missing 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {register width} {s_r_q 16 s_cr_q 24 s_rr_q 24 n_r_q 16 n_cr_q 24 n_rr_q 24} {
    for {set bit 0} {$bit < $width} {incr bit} {
      incr missing [expr {![info exists slice($lane,$register,$bit)]}]
    }
  }
}
for {set tap 0} {$tap < $taps} {incr tap} {
  for {set bit 0} {$bit < 8} {incr bit} {
    incr missing [expr {![info exists window($tap,$bit)]}]
  }
}
if {$missing} {
  utl::warn FLW 928 "$missing sliced register bits are missing from the netlist; their sites stay empty."
}

# SITES
# Lanes take equal column groups from west to east under cur0 and cur1. A group has two tiers of
# three columns, bits from south to north: the tap and S_r, S_cr and S_rr below, and the normalizer
# input registers above. The taps that feed in from the east follow the last lane.
set flop_width 0
foreach key [array names slice] {
  set flop_width [expr {max($flop_width, [[$slice($key) getMaster] getWidth])}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set column [expr {$flop_width + 2 * $site_width}]

set west [[sram_box cur0] xMin]
set east [[sram_box cur1] xMax]
set band_low [[sram_box ref0] yMax]
set band_high [[sram_box cur0] yMin]
set pitch [expr {($east - $west) / $lanes}]
if {$pitch < 3 * $column} {
  utl::error FLW 924 "A lane has [expr {$pitch / $dbu}] um, less than three columns of flops."
}
set rows [expr {($band_high - $band_low) / $row_height}]
set first_row [expr {($band_low - [$core yMin] + $row_height - 1) / $row_height + ($rows - 48) / 2}]

set layout {
  0 0 tap 0 8
  0 8 s_r_q 0 16
  1 0 s_cr_q 0 24
  2 0 s_rr_q 0 24
  0 24 n_r_q 0 16
  1 24 n_cr_q 0 24
  2 24 n_rr_q 0 24
}

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 925 "No row starts at [expr {double($y) / [[ord::get_db_block] getDefUnits]}] um."
}

set sites_file [open $::env(RESULTS_DIR)/slices.tsv w]
puts $sites_file "instance\tlane\tregister\tbit\tx_um\ty_um\torient"

proc place_slice {inst x y lane register bit} {
  upvar sites_file sites_file
  set dbu [[ord::get_db_block] getDefUnits]
  set orient [row_orient $y]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts $sites_file [format "%s\t%d\t%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] $lane $register $bit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

set group_offset [expr {($pitch - 3 * $column) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {col row_offset register first count} $layout {
    set x [snap [expr {$west + $lane * $pitch + $group_offset + $col * $column}] [$core xMin] $site_width]
    for {set bit $first} {$bit < $first + $count} {incr bit} {
      set y [expr {[$core yMin] + ($first_row + $row_offset + $bit - $first) * $row_height}]
      if {$register eq "tap" && [info exists window($lane,$bit)]} {
        place_slice $window($lane,$bit) $x $y $lane tap_q $bit
      } elseif {[info exists slice($lane,$register,$bit)]} {
        place_slice $slice($lane,$register,$bit) $x $y $lane $register $bit
      }
    }
  }
}

for {set element $lanes} {$element < $taps} {incr element} {
  set x [snap [expr {$west + $lanes * $pitch + ($element - $lanes) * $column}] [$core xMin] $site_width]
  if {$x + $flop_width > [$core xMax]} {
    utl::error FLW 926 "The east taps run past the core: widen DIE_AREA."
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set y [expr {[$core yMin] + ($first_row + $bit) * $row_height}]
    if {[info exists window($element,$bit)]} {
      place_slice $window($element,$bit) $x $y $element tap_q $bit
    }
  }
}
close $sites_file

# LEGALITY
# Every site must sit clear of the SRAM halos, since the placer will not move these flops.
foreach key [concat [array names slice] [array names window]] {
  set inst [expr {[info exists slice($key)] ? $slice($key) : $window($key)}]
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set halo [$blockage getBBox]
    if {[$box xMax] > [$halo xMin] && [$box xMin] < [$halo xMax] &&
        [$box yMax] > [$halo yMin] && [$box yMin] < [$halo yMax]} {
      utl::error FLW 927 "[$inst getName] lies in an SRAM halo."
    }
  }
}
utl::report "Placed [expr {[array size slice] + [array size window]}] sliced flops for $lanes lanes and $taps taps."
