# Run by eco/motion.tcl in a session of its own on the ECO's routed database ODB: extracts it as
# sign-off does, times the clocks at the typical corner, where sign-off holds every register clock pin
# to LIMIT ns of slew, and writes to OUT the drivers of the clock nets whose register pins come within
# MARGIN of it.
foreach library [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}$::env(ADDITIONAL_TYP_LIBS)] {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# EXTRACTION
# With the settings of flow/extract.tcl, but without its corner scaling: the typical corner takes the
# extraction as written.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SPF_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# CLOCK PINS OF REGISTERS
set bound [expr {$::env(LIMIT) - $::env(MARGIN)}]
set drivers [dict create]
set worst 0.0
set checked 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    puts "ERROR no timing pin for [$inst getName]/CLK"
    exit 1
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    puts "ERROR no slew at [$inst getName]/CLK ('$slew')"
    exit 1
  }
  incr checked
  set worst [expr {max($worst, $slew)}]
  if {$slew >= $bound} {
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ERROR the clock net of [$inst getName] has no driver"
      exit 1
    }
    dict set drivers [[$driver getInst] getName] 1
    puts [format "Clock slew %.4f ns at %s/CLK, driven by %s" $slew [$inst getName] [[$driver getInst] getName]]
  }
}
if {!$checked} {
  puts "ERROR no register clock pin was timed"
  exit 1
}

set file [open $::env(OUT) w]
foreach name [dict keys $drivers] {
  puts $file $name
}
close $file
puts [format "Clock slew at typ_1p20V_25C: %d register pins, worst %.4f ns, %d drivers within %.3f ns of %.3f ns" \
  $checked $worst [dict size $drivers] $::env(MARGIN) $::env(LIMIT)]
puts "MOTION PROBE DONE"
