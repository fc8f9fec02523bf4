# Estimated wire and via RC for placement, clock tree and global route (LAYER_PARASITICS_FILE)
# Units: resistance kOhm per um (per cut for vias), capacitance pF per um.
# Initial values, to be replaced by the comparison with sign-off's extraction.
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.724e-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.362e-04 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.150e-04 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.481e-04 -resistance 1.567e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05
set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
