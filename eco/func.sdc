# camaqua-irr functional mode, B stepping

# clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -setup 0.72 [get_clocks ctrl_clk]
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
# Functional mode holds the test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ctrl_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports cand_*]
set_load 0.030 [get_ports point_*]
set_load 0.020 [get_ports {clk ctrl_clk rst_n ctrl_rst_n s_axi_* irq test_mode scan_en scan_in[*] scan_out[*]}]

# transitions
# The SRAM Liberty limits addr and wmask to 0.04 ns, which no cell meets at the slow corner. Those
# pins are held to this limit instead. The flow reads a copy of the Liberty that gives them 0.5 ns.
set_max_transition 1.0 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# candidate stream
set_input_delay {*}$core -max 4.2 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 4.2 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# accepted points
set_input_delay {*}$core -max 6.0 [get_ports point_ready]
set_input_delay {*}$core -min 0.0 [get_ports point_ready]
set_output_delay {*}$core -max 6.0 [get_ports {point_valid point_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {point_valid point_data[*]}]

# register file and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$control -max 11.0 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 11.0 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# scan ports
# They carry nothing in this mode and get the share of the period that shift gives them (30%).
# Chain 7 is the control domain's chain.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.6 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 3.6 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$control -max 7.2 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 7.2 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and ctrl_rst_n are asynchronous and reach only the reset synchronizers, which assert at once
# and time the release themselves. The ports are therefore bounded instead of timed to a clock, and
# have no hold check.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
