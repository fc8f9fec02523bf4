# camaqua-irr: the specification's limits for the B stepping, level camaqua_irr_b

kind = "block"
kit = "sky130hd"

# planned size is about 36,000 cells; this is the ceiling
cells = 72000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.06, 0.72]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 1.2]

# port budgets by interface
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 10

[[timing.port]]
name = ["point_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
load_ff = 30

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["clk", "ctrl_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

# throughput: 1,024 columns and 24 idle cycles per profile, no stall
[[goal]]
figure = "bench_profile_cycles"
max = 1048

# first accepted point after a profile's last column
[[goal]]
figure = "bench_first_point_cycles"
max = 19

# outline from 46% starting utilization at 3:2, first full pass: die 2,742.06 x 1,833.28 um
[[goal]]
figure = "die_area_um2"
max = 5027000
