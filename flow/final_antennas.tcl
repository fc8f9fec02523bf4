# Antenna rounds on the repaired database, run as POST_DENSITY_FILL_TCL of the final stage
#
# The routed repair ends its antenna rounds after three. In run r7 that left one net, u_trellis/net8435:
# 180 um of met3 from a buf_8 into the B pin of a nand2_1, ratio 676.56 against 400 at sign-off, with
# the counts of its last rounds at 24, 3 and 1 nets. This stage checks the repaired database again and
# repeats the rounds (a diode, then the detailed router) while nets remain, at most five, before the
# final report and the GDS. The antenna check of sign-off judges what is left; the stage only warns.

set antenna_report $::env(REPORTS_DIR)/6_0_antennas.log
set left [check_antennas]
puts "Antenna nets on the repaired database: $left"
if {$left > 0} {
  # The incremental global route gives repair_antennas the routes of the loaded database, as in the
  # B stepping's ECO (eco/eco.tcl), with the flow's routing layers (signals met1 to met4, clocks met3
  # and met4). Fill comes out first, so that the diodes find room.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_antennas_drc.rpt -verbose 1]
  set rounds 0
  while {$left > 0 && $rounds < 5} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
    set left [check_antennas]
    puts "Antenna nets after round $rounds: $left"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
check_antennas -report_file $antenna_report
if {$left > 0} {
  puts "\[WARNING FLW-0923\] final stage: $left antenna nets left, see $antenna_report"
}
