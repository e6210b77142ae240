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
