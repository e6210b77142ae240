set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set gap [expr {round(40.0 * $dbu)}]
set halo [expr {round($::env(SPF_HALO) * $dbu)}]

proc find_sram {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_${name}_ram*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one SRAM u_${name}_ram, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# NORTH ROW
# prev0, prev1, cur0 and cur1 from the west, flush with the north edge, pins facing south.
set x [$core xMin]
foreach name {prev0 prev1 cur0 cur1} {
  set inst [find_sram $name]
  set master [$inst getMaster]
  place_sram $inst $x [expr {[$core yMax] - [$master getHeight]}] R0
  set x [expr {$x + [$master getWidth] + $gap}]
}
set north_end [expr {$x - $gap}]

# SOUTH ROW
# ref0, ref1 and ref2 flush with the south and east edges, mirrored so that their pins face north.
set x [$core xMax]
foreach name {ref2 ref1 ref0} {
  set inst [find_sram $name]
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth]}]
  place_sram $inst $x [$core yMin] MX
  set x [expr {$x - $gap}]
}
set south_start [expr {$x + $gap}]

if {[$core xMax] - $north_end < $halo || $south_start - [$core xMin] < $halo} {
  utl::error FLW 902 "The core is too narrow for the SRAM rows and their pins: widen DIE_AREA."
}

# HALOS
# A hard blockage around each SRAM keeps cells out of the 40 um channels and off the pin edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
