source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name axil_clk -period 17.39 [get_ports axil_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional operation holds the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan shift off too. The flow leaves scan_en free, so that repair buffers its fanout
# and repairs hold on the shift paths, which run from flop to flop as in functional operation.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# SRAM CLOCK
# The SRAM inputs need up to 1.05 ns of hold at the slow corner against a flop's 0.35 ns clock-to-Q,
# so each SRAM clock pin is clocked 0.8 ns ahead of the registers that drive it. While clocks are
# ideal, a negative latency on the pin stands for that. The tree realizes it by feeding the SRAM
# clock pins from a branch near the root, and its propagated arrival replaces this line.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.8 [get_pins -hierarchical *u_macro/A_CLK]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports cur_* -filter "direction == output"]
set_load 0.020 [get_ports {ref_* prev_* out_* csr_* scan_out*} -filter "direction == output"]

# CURRENT FRAME (NORTH, clk)
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3.1 [get_ports cur_* -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0.0 [get_ports cur_* -filter "direction == input"]
set_output_delay {*}$clk_outside -max 3.1 [get_ports cur_* -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0.0 [get_ports cur_* -filter "direction == output"]

# FRAME STORE (SOUTH, clk)
set south_inputs [get_ports {ref_* prev_* out_*} -filter "direction == input"]
set south_outputs [get_ports {ref_* prev_* out_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3.5 $south_inputs
set_input_delay {*}$clk_outside -min 0.0 $south_inputs
set_output_delay {*}$clk_outside -max 3.5 $south_outputs
set_output_delay {*}$clk_outside -min 0.0 $south_outputs

# AXI4-LITE (WEST, axil_clk)
set axil_outside [at_mean_arrival axil_clk]
set_input_delay {*}$axil_outside -max 8.7 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$axil_outside -min 0.0 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$axil_outside -max 8.7 [get_ports csr_* -filter "direction == output"]
set_output_delay {*}$axil_outside -min 0.0 [get_ports csr_* -filter "direction == output"]

# SCAN PORTS (WEST)
# Chains 0 to 6 hold clk registers and chain 7 the axil_clk registers. In functional operation the
# chain ends carry no data, and they get half of their clock's period.
set_input_delay {*}$clk_outside -max 4.35 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_outside -max 4.35 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# In the flow scan_en counts from the clock edge, so that its buffer tree fits in one cycle.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$clk_outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$axil_outside -max 8.7 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 8.7 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS (WEST)
# Each reset pin is sampled by its domain's two-flop synchronizer, so only a bound on the wire to
# the first stage is needed: half of the domain's period.
set_max_delay 4.35 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage may go metastable, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# Half of the axil_clk period, for the same reason as rst_n.
set_max_delay 8.7 -ignore_clock_latency -from [get_ports axil_rst_n]
# As for rst_n, the first stage may go metastable.
set_false_path -hold -from [get_ports axil_rst_n]
