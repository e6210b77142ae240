source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 25 MHz from the tester.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift holds the scan enable and the test bypasses on, which opens every clock gate and passes
# the reset pins straight through the synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# SRAM CLOCK
# As in functional mode, each SRAM clock pin is clocked 0.8 ns ahead of the registers that drive it.
# While clocks are ideal a negative latency on the pin stands for that, and after the tree the
# propagated arrival replaces it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.8 [get_pins -hierarchical *u_macro/A_CLK]
}

# DRIVERS AND LOADS
# The tester drives and loads every port alike.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN CHAINS 0 TO 6 (WEST, clk)
set clk_outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# SCAN CHAIN 7 (WEST, axil_clk)
set axil_outside [at_mean_arrival axil_clk]
set_input_delay {*}$axil_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The tester holds the functional ports while it shifts. They keep a quarter of the shift period,
# on the clock of their own domain.
set stream_inputs [get_ports {cur_* ref_* prev_* out_*} -filter "direction == input"]
set stream_outputs [get_ports {cur_* ref_* prev_* out_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 10.0 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 10.0 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs
set_input_delay {*}$axil_outside -max 10.0 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$axil_outside -min 0.0 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$axil_outside -max 10.0 [get_ports csr_* -filter "direction == output"]
set_output_delay {*}$axil_outside -min 0.0 [get_ports csr_* -filter "direction == output"]

# RESETS (WEST)
# In shift the reset pins reach every register of their domain through the synchronizer bypass, and
# the tester holds them for many cycles, so they keep only a bound of half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes the reset only between shift sequences, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# Half the shift period, for the same reason as rst_n.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports axil_rst_n]
# As for rst_n, the tester changes it only between shift sequences.
set_false_path -hold -from [get_ports axil_rst_n]
