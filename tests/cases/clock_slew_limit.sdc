# Bad input for scripts/clock_report.tcl: a clock-path slew limit that no tree meets

source constraints/func.sdc

# clock paths
set_max_transition 0.05 -clock_path [all_clocks]
