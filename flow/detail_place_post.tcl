# After legalization

report_displacement "detailed placement" 10.0
source [file join [file dirname [info script]] names.tcl]
check_names "placement"

# Buffers added since the grid was built get their supply pins.
global_connect
