foreach name {ODB POINTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR set $name"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $::env(ODB) holds no design"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# POINTS
# Lines of "index x y" in um, kept in buckets of 20 um so that each instance is held against the
# points near it only.
set bucket 20.0
set points [dict create]
set buckets [dict create]
set file [open $::env(POINTS)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line index x y
  dict set points $index [list $x $y]
  dict lappend buckets "[expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]" $index
}
close $file

# INSTANCES
# Each point takes the smallest instance whose box holds it, so a cell beside a macro's box edge
# is never hidden by the macro.
set found [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  for {set column [expr {int(floor($x0 / $bucket))}]} {$column <= int(floor($x1 / $bucket))} {incr column} {
    for {set row [expr {int(floor($y0 / $bucket))}]} {$row <= int(floor($y1 / $bucket))} {incr row} {
      if {![dict exists $buckets "$column $row"]} {
        continue
      }
      foreach index [dict get $buckets "$column $row"] {
        lassign [dict get $points $index] x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        if {[dict exists $found $index] && [lindex [dict get $found $index] 0] <= $area} {
          continue
        }
        dict set found $index [list $area [$inst getName] [[$inst getMaster] getName]]
      }
    }
  }
}

set file [open $::env(OUT) w]
dict for {index entry} $found {
  puts $file "$index [lindex $entry 1] [lindex $entry 2]"
}
close $file
puts "antenna_locate: [dict size $found] of [dict size $points] points inside an instance"
