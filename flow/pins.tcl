set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 911 "No port matches $patterns."
  }
  return $names
}

proc sram_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_${name}_ram*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 912 "No SRAM u_${name}_ram for the pin regions."
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# NORTH EDGE
# The current frame enters over the free north edge east of cur1.
set start [expr {[[sram_box cur1] xMax] + round($::env(SPF_HALO) * $dbu)}]
set_io_pin_constraint -pin_names [port_names {cur_*}] \
  -region top:[microns $start]-[microns [$core xMax]]

# SOUTH EDGE
# The frame store streams use the free south edge west of ref0.
set end [expr {[[sram_box ref0] xMin] - round($::env(SPF_HALO) * $dbu)}]
set_io_pin_constraint -pin_names [port_names {ref_* prev_* out_*}] \
  -region bottom:[microns [$core xMin]]-[microns $end]

# WEST EDGE
# AXI4-Lite, clocks, resets and scan enter below the north row.
set top [expr {[[sram_box prev0] yMin] - round($::env(SPF_HALO) * $dbu)}]
set_io_pin_constraint \
  -pin_names [port_names {csr_* clk axil_clk rst_n axil_rst_n test_mode scan_en scan_in* scan_out*}] \
  -region left:[microns [$core yMin]]-[microns $top]
