# camaqua-irr settings for OpenROAD-flow-scripts from global placement on (included by flow/config.mk)

# The flow's estimate of wire and via RC, set from a comparison with sign-off's extraction (run rc1).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# placement
# Seed flops of ingress, the register file, traceback and egress hold the units in data-flow order
# through both global placements (run p3).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/unit_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
# Left to itself, buffer_ports picks a clock delay cell, which costs each port 0.5 ns at the slow corner.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability mode inflated the cells by half and stopped at 20% overflow, while global routing of
# that placement used 16% of met1 to met4 with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/release.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/far_pins.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place_post.tcl

# clock tree and repair
# The tree step skips its own repair: the hook reads the SDC again once the tree is built, so that the
# port budgets count from the mean clock arrival, and repairs against that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antennas.tcl

# Hold is repaired to 50 ps past the SDC's 40 ps uncertainty at both corners: about 25 ps covers the gap
# between the flow's estimated parasitics and sign-off's extraction, and the other 25 ps covers the
# B stepping's 60 ps uncertainty, so its ECO starts with few hold fixes.
export HOLD_SLACK_MARGIN = 0.05

# Repair keeps 20% below the slew and capacitance limits, since the estimate before routing misses
# coupling and detours.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
