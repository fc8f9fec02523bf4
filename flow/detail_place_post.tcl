# After legalization

report_displacement "detailed placement" 10.0

# Buffers added since the grid was built get their supply pins.
global_connect
