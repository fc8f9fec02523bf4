# Buffers added since the grid was built get their supply pins.
global_connect
