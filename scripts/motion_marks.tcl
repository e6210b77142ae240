# Boxes of the motion ECO's own cells in ODB, in um, one "name x0 y0 x1 y1" line each, into OUT.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match motion_* $name] && ![string match u_motion.* $name]} continue
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $file
if {!$count} {
  puts "ERROR no cell of the motion ECO in $::env(ODB)"
  exit 1
}
puts "motion_marks: $count cells"
