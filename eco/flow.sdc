# ECO constraints: the B functional mode with the test inputs left free

source eco/func.sdc

# As in the flow, test paths are timed along with the functional ones, so that shift paths get hold
# repair. Sign-off holds both inputs by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 3.6 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
