# ECO PROBE
# Run by flow/eco.tcl in an openroad session of its own, on a database that the ECO wrote after its
# reroute. Extracted in the ECO's own session, the routed wires were rewritten: the database written
# after it broke the minimum area rule of Metal2 to Metal4 in 9,818 places and Metal2 spacing in 6,
# where the router had left none (a working build of 12cc649). Here the database is read and
# extracted at sign-off's settings and never written. The clock spread goes to the log, and the
# drivers within the margin of the capacitance limit, one "instance pin" a line, to OUT.
#   ODB     the database to read
#   SPEF    the extraction to write; its .slow and .fast copies are written beside it
#   SCALE   the factor on the slow corner's capacitance for the margin, for example 1.176
#   REPORT  the capacitance report to write
#   OUT     the list of drivers to write
#   LABEL   the name of the step in the log
foreach name {ODB SPEF SCALE REPORT OUT LABEL SPF_ROOT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR eco_probe: $name is not set"
    exit 2
  }
}
read_db $::env(ODB)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
set ::clock_tree_built 1
read_sdc $::env(SPF_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

source $::env(SPF_ROOT)/flow/extract.tcl
spf_extract $::env(SPEF)
source $::env(SPF_ROOT)/flow/clock_align.tcl
::spf_align::report_spread $::env(LABEL)
set violators [capacitance_violators $::env(SPEF) $::env(SCALE) $::env(REPORT)]
set file [open $::env(OUT) w]
foreach violator $violators {
  puts $file [join $violator " "]
}
close $file
utl::report "$::env(LABEL): [llength $violators] drivers within the margin of the capacitance limit or over it."
puts "ECO PROBE DONE"
