# SRAM OUTPUT BUFFERS
# An SRAM output may load only 64 fF. Repair puts its buffer beside the loads, up to 300 um away, which
# leaves the wire on the SRAM pin, so an output whose loads lie farther than 60 um gets a buffer of its
# own just outside the halo, facing the logic.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
    }
    if {$farthest < 60 * $dbu} continue
    set outward [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
    set y [expr {double($pin_y) / $dbu + $outward * ($::env(SPF_HALO) + 3.0)}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [expr {double($pin_x) / $dbu}] $y] \
      -buffer_name sram_output_$sram_buffers -net_name sram_output_$sram_buffers
    incr sram_buffers
  }
}
utl::report "Buffered $sram_buffers SRAM outputs beside their pins."

# TEST BYPASS NETS
# Case analysis holds test_mode at 0, so electrical repair leaves alone the nets that it gates, though
# they carry the reset pins in scan shift. Repair sees them with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# Repair setup right after the electrical repair, while the cells are still unlegalized, so that the
# detailed placement that follows absorbs the new buffers and sizes.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# SUPPLY PINS
# Connect the supply pins of the buffers that repair added.
global_connect
