# Antennas after global route: a report only

# Antenna repair runs after detailed routing (see flow/global_route.tcl), so that no net is routed
# again off its layers. This counts what the global route leaves for it.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Trunk nets off the clock layers are reported, their guides lifted to met3 and met4, and reported
# again (flow/trunk_layers.tcl).
source [file join [file dirname [info script]] trunk_layers.tcl]
report_trunk_layers "global route"
lift_trunk_guides
report_trunk_layers "lifted guides"
