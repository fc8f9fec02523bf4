# Repair against the built tree

# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] displacement.tcl]
mark_locations
detailed_placement
report_displacement "post-tree repair" 10.0
source [file join [file dirname [info script]] names.tcl]
check_names "clock tree"
check_placement -verbose

# Buffers from the repair get their supply pins.
global_connect
