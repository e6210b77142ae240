set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_db $::env(ODB)
if {![file exists $::env(SPEF)]} {
  puts "MARGIN REPORT FAIL: no $::env(SPEF)"
  exit 1
}
read_spef -corner slow $::env(SPEF)

# CONSTRAINTS
# Sign-off's functional mode: scan_en and test_mode held low.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]

# MOTION LOGIC
set motion [get_pins -of_objects [get_cells {u_motion.* motion_*}]]
if {![llength $motion]} {
  puts "MARGIN REPORT FAIL: no motion logic in $::env(ODB)"
  exit 1
}
report_checks -through $motion -path_delay max -fields {cap slew fanout} -digits 3
report_checks -through $motion -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# WHOLE BLOCK
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
set worst ""
foreach path [find_timing_paths -through $motion -path_delay max -group_path_count 1] {
  if {$worst eq "" || [$path slack] < [$worst slack]} {
    set worst $path
  }
}
puts [format "Worst motion path: %.4f ns to %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
puts [format "Worst path: %.4f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
