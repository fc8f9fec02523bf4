# Antenna repair with margin, after the flow's own round

# The SRAM views that the flow reads carry an antenna gate area on every input pin, so nets into the
# macros are judged too. A ratio margin of 30% leaves room for the wires that detailed routing
# lengthens; the flow's round before this one repairs to the bare limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Diodes get their supply pins.
global_connect

# Trunk nets off the clock layers are reported (flow/trunk_layers.tcl).
source [file join [file dirname [info script]] trunk_layers.tcl]
report_trunk_layers "global route"
