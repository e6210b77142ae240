set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set out $::env(OUT)
set mode $::env(MODE)

# LIBRARIES, DATABASE AND PARASITICS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)
read_spef -corner slow $out/spf_slow_1p08V_125C.spef
read_spef -corner fast $out/spf_fast_1p32V_m40C.spef

# CONSTRAINTS AS SIGNED OFF
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# STANDALONE COPY
# The project's SDC takes its port budgets from the mean clock arrival through the sign-off
# command's helper, which a chip team does not have. The copy must not depend on it, so each
# at_mean_arrival call is replaced by the reference pin that it picks here with both corners
# loaded, and the copy sets the sign-off mode itself. The budgets then count from the same
# registers at every corner.
set file [open $root/constraints/$mode.sdc]
set text [read $file]
close $file
if {[regsub -line {^source /opt/signoff/sdc\.tcl\n} $text {} text] != 1} {
  utl::error FLW 971 "constraints/$mode.sdc does not source the clock arrival helper once."
}
foreach clock {clk axil_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    utl::error FLW 972 "No reference pin for $clock: $words"
  }
  set pin [get_full_name [lindex $words 3]]
  set call "\[at_mean_arrival $clock\]"
  set fixed "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set count [regsub -all -- [string map {[ \\[ ] \\]} $call] $text \
    [string map {\\ \\\\ & \\&} $fixed] text]
  if {$count != 1} {
    utl::error FLW 973 "constraints/$mode.sdc calls at_mean_arrival $clock $count times, not once."
  }
  utl::report "$mode: $clock counts from $pin"
}
if {[string match "*at_mean_arrival*" $text] || [string match "*mean_clock_arrival*" $text]} {
  utl::error FLW 974 "constraints/$mode.sdc still calls the clock arrival helper."
}

# SRAM CLOCK PINS
# The copy leaves out the pre-tree latency of the SRAM clock pins with its comment, because a chip's
# STA never sets ::clock_tree_built, and the -0.8 ns on the pin would override its propagated arrival.
# Sign-off reads the project's SDC after setting ::clock_tree_built to 1 in its own session (its
# helper only reads the variable), and drops any latency that an SDC sets on a pin.
set latency {(?:\n#[^\n]*)*\nif \{!\[info exists ::clock_tree_built\][^\n]*\{\n(?:[^\}\n][^\n]*\n)*\}\n}
if {[regsub -all -- $latency $text {} text] != 1} {
  utl::error FLW 975 "constraints/$mode.sdc does not hold the pre-tree SRAM clock latency block once."
}
if {[string match "*clock_tree_built*" $text] || [string match "*set_clock_latency*" $text]} {
  utl::error FLW 976 "The copy of constraints/$mode.sdc still sets a clock latency."
}

set file [open $out/spf_$mode.sdc w]
puts $file "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc."
puts $file "# Clocks are to be propagated, the SRAM clock pins included."
puts $file "set ::env(SIGNOFF_MODE) $mode"
puts -nonewline $file $text
close $file
