# Boxes of an ECO's own cells in ODB, in um, one "name x0 y0 x1 y1" line each, into OUT. PATTERNS
# names them, the motion ECO's cells unless given. Cells whose names match GROUP, a regular expression
# with one group, are drawn as one box for each value of that group.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set patterns [expr {[info exists ::env(PATTERNS)] ? $::env(PATTERNS) : "motion_* u_motion.*"}]
set grouping [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : ""}]
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set wanted 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} continue
  if {$grouping ne "" && [regexp $grouping $name -> group]} {
    set name $group
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $name]} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $name $edges
}
if {![dict size $boxes]} {
  puts "ERROR no cell matching $patterns in $::env(ODB)"
  exit 1
}
set file [open $::env(OUT) w]
dict for {name edges} $boxes {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $name {*}[lmap edge $edges {expr {double($edge) / $dbu}}]]
}
close $file
puts "marks: [dict size $boxes] boxes of cells matching $patterns"
