# Worst endpoints of one database under one parasitics view, for setting the flow against sign-off.
# ODB names the database, VIEW one of: flow (the SPEF that the flow's final report read, once for
# both corners, scan_en free), extracted (sign-off's extraction and mode), estimate (global route
# estimates in sign-off's mode, from flow/rc.tcl or the file RC names). OUT is the TSV written,
# COUNT the endpoints per check, and PATHS, if given, the file that gets the worst path of each.
set root [file normalize [file dirname [info script]]/..]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set view $::env(VIEW)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ODB)

# PARASITICS
switch $view {
  flow {
    read_spef $::env(SPEF)
  }
  extracted {
    source $root/flow/extract.tcl
    spf_extract $::env(WORK_DIR)/extracted.spef
    set ::env(SIGNOFF_MODE) func
  }
  estimate {
    set ::env(PLATFORM_DIR) $platform
    source [expr {[info exists ::env(RC)] ? $::env(RC) : "$root/flow/rc.tcl"}]
    source $root/flow/fastroute.tcl
    source $root/flow/pre_grt.tcl
    global_route -allow_congestion
    set ::env(SIGNOFF_MODE) func
  }
  default {
    error "VIEW must be flow, extracted or estimate"
  }
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$view eq "estimate"} {
  estimate_parasitics -global_routing
}

# WORST ENDPOINTS
set out [open $::env(OUT) w]
foreach {corner side check} {slow max setup fast min hold slow min hold fast max setup} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set written 0
  foreach path $paths {
    if {$written == $count} break
    puts $out [join [list $view $corner $check [format %.4f [expr {[$path slack] * 1e9}]] \
      [get_full_name [$path pin]]] \t]
    incr written
  }
  if {$written == 0} {
    error "no $check path at $corner"
  }
}
close $out
puts "wrote $::env(OUT)"

# WORST PATHS
if {[info exists ::env(PATHS)]} {
  foreach {corner side} {slow max fast min slow min fast max} {
    report_checks -scenes $corner -path_delay $side -fields {cap slew fanout} -digits 3 >> $::env(PATHS)
  }
  report_tns >> $::env(PATHS)
  puts "wrote $::env(PATHS)"
}
