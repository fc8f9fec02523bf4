# Repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Each corner gets the kit's extraction rules for its own RC, maximum for slow and minimum for fast,
# and the cuts get the kit's resistance, which the technology LEF leaves out. With the flow's one
# nominal rule set, setup read 0.24 ns better than at sign-off (run r1).
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules.$rc.calibre
  write_spef $::env(RESULTS_DIR)/5_4_repair_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_$corner.spef
}

proc report_repair {when} {
  puts "$when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max
  report_worst_slack -min
}
report_repair "Before repair"

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# The antenna diodes load long nets after routing, and some drivers then miss the slew limit. We
# repair slew and capacitance to 20% below the limits, then setup and hold with 50 ps to spare, as
# one round.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
source [file join [file dirname [info script]] displacement.tcl]
mark_locations
detailed_placement
report_displacement "routed repair" 10.0
check_placement -verbose
report_repair "After repair"

# rerouting
# Every net on a new, resized or moved cell loses its wires, so that the router rebuilds it.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouted nets: [dict size $changed_nets]"

# The global router takes its pin access from the detailed router, which has none yet for new cells.
pin_access
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas
# Rerouted nets can break the antenna rules again, so each round of diodes is routed in turn.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
