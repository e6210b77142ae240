# EXTRACTION AT SIGN-OFF'S SETTINGS
# The kit's nominal rules with each cut's resistance set on the technology, written once, then read
# with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, one file a corner.
proc spf_extract {spef} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef].$corner.spef
    exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
      utl::error FLW 951 "$scaled has no capacitance unit line to scale."
    }
    read_spef -corner $corner $scaled
  }
}

# Drivers over the slow corner's limit with the capacitance of the extracted spef taken scale times
# higher, as {instance pin} pairs
proc capacitance_violators {spef scale report} {
  set margin_spef [file rootname $spef].margin.spef
  exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $margin_spef
  if {[exec grep -c "^\\*C_UNIT $scale PF" $margin_spef] != 1} {
    utl::error FLW 985 "$margin_spef has no capacitance unit line to scale."
  }
  read_spef -corner slow $margin_spef
  report_check_types -max_capacitance -violators -digits 3 > $report
  read_spef -corner slow [file rootname $spef].slow.spef
  file delete $margin_spef
  set file [open $report]
  set found {}
  set seen [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend found [list $name $pin]
  }
  close $file
  return $found
}
