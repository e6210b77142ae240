if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "ERROR set ODB to an existing database"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SIGNAL PINS
# A pin belongs to the die edge nearest its shape. Positions are the shape centers along the edge,
# from the die's lower left corner.
set groups [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set distances [list \
        north [expr {[um [$die yMax]] - $y}] south [expr {$y - [um [$die yMin]]}] \
        west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set position [expr {$edge in {north south} ? $x : $y}]
      set port [regsub {\[[0-9]+\]$} $name ""]
      dict lappend groups [list $edge [[$box getTechLayer] getName] $port] $position
    }
  }
}
if {[llength $unplaced]} {
  puts "ERROR [llength $unplaced] ports have no pin shape: [lrange $unplaced 0 9]"
  exit 1
}

set rows {}
dict for {key positions} $groups {
  lassign $key edge layer port
  set positions [lsort -real $positions]
  lappend rows [list $edge [lindex $positions 0] $port [llength $positions] $layer [lindex $positions end]]
}
set edge_order {north 0 south 1 west 2 east 3}
set rows [lsort -command {apply {{a b} {
  set order [expr {[dict get $::edge_order [lindex $a 0]] - [dict get $::edge_order [lindex $b 0]]}]
  expr {$order != 0 ? $order : ([lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0))}
}}} $rows]

set rule "=================  =====  ======  =========  ==================="
puts "Signal pins of $::env(ODB)"
puts ""
puts $rule
puts [format "%-17s  %-5s  %-6s  %-9s  %s" port pins edge layer "position, um"]
puts $rule
foreach row $rows {
  lassign $row edge first port count layer last
  set span [expr {$count == 1 ? [format %.2f $first] : [format "%.2f to %.2f" $first $last]}]
  puts [format "%-17s  %5d  %-6s  %-9s  %s" "``$port``" $count $edge $layer $span]
}
puts $rule

# SUPPLY PINS
# A strap that spans the die is one pin with its full-length shape and a short shape at each die
# edge. Shorter shapes are listed on their own.
puts ""
puts "Supply pins"
puts ""
set die_height [um [$die dy]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ERROR no supply net $net_name"
    exit 1
  }
  set shapes 0
  set straps {}
  set partial {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set width [um [$box getDX]]
        set length [um [$box getDY]]
        if {$length >= $die_height - 0.01} {
          lappend straps [list $center $width $layer]
        } elseif {$length > 2 * $width} {
          lappend partial [format "%s x = %.2f, y = %.2f to %.2f" $layer $center [um [$box yMin]] [um [$box yMax]]]
        }
      }
    }
  }
  if {![llength $straps]} {
    puts "ERROR $net_name has no strap across the die"
    exit 1
  }
  set straps [lsort -real -index 0 $straps]
  set pitches {}
  for {set index 1} {$index < [llength $straps]} {incr index} {
    lappend pitches [format %.2f [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 0]}]]
  }
  puts [format "%s: %d pin shapes, %d straps across the die on %s, %s um wide, centers x = %.2f to %.2f um, pitch %s um" \
    $net_name $shapes [llength $straps] [join [lsort -unique [lmap strap $straps {lindex $strap 2}]] ", "] \
    [join [lsort -unique [lmap strap $straps {format %.2f [lindex $strap 1]}]] ", "] \
    [lindex $straps 0 0] [lindex $straps end 0] [join [lsort -unique -real $pitches] ", "]]
  foreach shape $partial {
    puts "$net_name: partial shape on $shape"
  }
}
