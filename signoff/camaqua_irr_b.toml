include = "signoff/camaqua_irr_b.limits.toml"
design = "design.json"
patience = 4

# The ECO's work area. It holds the B database and, under start/, the A database and synthesized
# netlist that the ECO started from; another area is judged with -D flow=build/NAME.
[vars]
flow = "build/flow_b"

[files]
synth = "$flow/start/1_2_yosys.v"
odb = "$flow/results/sky130hd/camaqua_irr/base/6_final.odb"
gds = "$flow/results/sky130hd/camaqua_irr/base/6_final.gds"

# The ECO may resize cells and add buffers and diodes. Pins, the outline, the clock tree and the logic
# stay as the A database has them, and met5 with the vias below it carries only the power grid. The
# grid on met1 and met4 shares those layers with signal wires, so scripts/check_grid_frozen.py
# compares it.
[frozen]
start = "$flow/start/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["met5", "via4"]
reason = "the B stepping is an ECO on the routed A database that may only resize cells and add buffers"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[allow]]
what = "unread_input"
names = ["cand_data[111]"]
reason = "bit 111 of a candidate beat is reserved and ignored by the specification"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register file decodes aligned 32-bit words only, and the interface ignores the two byte-address bits"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every response is OKAY by the interface, including a read or write of an unmapped address"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each reaching only the two stages of its synchronizers, whose outputs are resampled by two flops on the same clock before they reach any other register"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM Liberty gives these pins a 0.04 ns maximum transition that no cell meets at the slow corner; they are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin after the floorplan and stitches eight chains by location after global placement, so the synthesized netlist has neither; functional mode holds scan_en low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed by test_mode, so each reset port reaches its flops directly, and the tester holds both resets inactive while it shifts"

# The scan ports carry no data in the functional mode, where scan_en is held low, but the last flop of
# each chain still drives its scan_out. Both keep the 30% of their clock's period that shift gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
