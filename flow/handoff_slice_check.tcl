set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sites [expr {[info exists ::env(SITES)] ? $::env(SITES) : "$::env(RESULTS_DIR)/slices.tsv"}]
set tolerance 2.0

# SLICE SITES
set file [open $sites]
gets $file
set count 0
set off 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name lane register bit x y orient
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "  $name is missing"
    incr off
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set dx [expr {double($inst_x) / $dbu - $x}]
  set dy [expr {double($inst_y) / $dbu - $y}]
  if {abs($dx) > $tolerance || abs($dy) > $tolerance} {
    if {$off < 5} {
      puts [format "  %s lane %d %s bit %d is %.2f um, %.2f um off its site" $name $lane $register $bit $dx $dy]
    }
    incr off
  }
}
close $file

if {!$count || $off} {
  puts "SLICE CHECK FAILED: $off of $count sliced flops missing or more than $tolerance um from their sites"
  exit 1
}
puts "SLICE CHECK PASSED: $count sliced flops within $tolerance um of their sites"
