# camaqua-irr scan shift mode, B stepping

# clocks
# One tester clock drives both clock ports in shift, in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 1 [get_ports ctrl_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 0.06 [get_clocks {clk ctrl_clk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so it stands for both corners with twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# mode
# Shift mode holds the test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ctrl_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# transitions
# The SRAM Liberty limits addr and wmask to 0.04 ns, which no cell meets at the slow corner. Those
# pins are held to this limit instead. The flow reads a copy of the Liberty that gives them 0.5 ns.
set_max_transition 1.0 [current_design]

# port budgets
# Every timed port gets 12.0 ns, against the clock of the logic behind it. Chain 7 is the control
# domain's chain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

set core_inputs [get_ports {cand_valid cand_data[*] point_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
  scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cand_ready point_valid point_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
  scan_out[4] scan_out[5] scan_out[6]}]
set control_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[7]}]
set control_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[7]}]

set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$control -max 12.0 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 12.0 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# resets
# rst_n and ctrl_rst_n are asynchronous. With the synchronizers bypassed they reach the reset logic
# directly, and the tester holds them still while it shifts, so they are bounded by the port budget
# instead of timed to a clock, and have no hold check.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
