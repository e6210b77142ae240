# Names of every instance of ODB, one a line, into OUT
read_db $::env(ODB)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
puts "cell_names: [llength [[ord::get_db_block] getInsts]] instances"
