# Estimated wire and via RC for placement, clock tree and global route (kOhm and pF per um, kOhm per cut)
# Values come from the comparison with sign-off's slow-corner extraction recorded in runs/rc1_estimate.rst.

# routing layers
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.79e-04 -resistance 1.70e-03
set_layer_rc -layer met2 -capacitance 1.70e-04 -resistance 1.70e-03
set_layer_rc -layer met3 -capacitance 2.11e-04 -resistance 2.37e-04
set_layer_rc -layer met4 -capacitance 2.01e-04 -resistance 2.37e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05

# vias
set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3

# placement estimate
# A Steiner tree has no vias or detours, so the signal values are per Steiner um of ordinary routed
# nets, vias included. Long nets detour past the macros and stay underestimated until global route.
set_wire_rc -signal -resistance 2.2e-03 -capacitance 2.10e-04
set_wire_rc -clock -layer met3
