# Worst setup path of each group at the slow corner, on a placed or later database

set root [pwd]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros $root/build/flow/macros
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macros/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_liberty $macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(PATHS_ODB)
read_sdc $root/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# groups
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set groups [list \
  "trellis loop" [list -from [get_cells u_trellis/*] -to [get_cells u_trellis/*]] \
  "neighbor compare" [list -to [get_cells u_neighbor_scorer/*]] \
  "SRAM read capture" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "control domain" [list -to [get_clocks ctrl_clk]]]

foreach {name arguments} $groups {
  puts "== $name"
  report_checks -path_delay max -group_path_count 1 -format end {*}$arguments
}

puts "== worst path"
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_worst_slack -max
report_tns
