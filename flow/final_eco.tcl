# Clock balance and antenna rounds on the repaired database, run as POST_DENSITY_FILL_TCL of the
# final stage

source [file join [file dirname [info script]] displacement.tcl]
set block [ord::get_db_block]

# The incremental global route starts ahead of every edit, as in the B stepping's ECO (eco/eco.tcl),
# so that it routes each net that an edit touches. Started after the balance, in run r13, it left
# four of the balance's new delay-buffer nets without guides, and they stayed open after detailed
# routing (sign-off's routing, parasitics and LVS). Fill comes out first, so that the wider delay
# buffers and the diodes find room.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source [file join [file dirname [info script]] clock_balance_routed.tcl]

# antennas
# The routed repair ends its antenna rounds after three. In run r7 that left one net, u_trellis/net8435:
# 180 um of met3 from a buf_8 into the B pin of a nand2_1, ratio 676.56 against 400 at sign-off, with
# the counts of its last rounds at 24, 3 and 1 nets. The rounds are repeated here while nets remain,
# at most five, and the antenna check of sign-off judges what is left.
set antennas [check_antennas]
puts "Antenna nets on the repaired database: $antennas"

if {[dict size $balanced] > 0 || $antennas > 0} {
  # legalize the stepped and added cells
  mark_locations
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $balanced [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_displacement "clock balance" 10.0

  # reroute their nets; a new delay buffer's output net has no wire yet
  set rerouted 0
  dict for {name master} $balanced {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "Clock balance: $rerouted nets routed again"

  # No pin_access here: it gives the detailed router new access points on every instance, and the
  # router then takes the untouched wires as broken. After it, the first pass of this stage on run
  # r7's database found 27,471 violations for 9 rerouted nets.
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_final_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Every round repairs at the rule's own ratios, as in the routed repair. With a 30% margin, run
  # r10's one antenna net brought 1,380 diodes, then 157 and 46, each round rerouting the block
  # (14,547 violations in the first pass), 90 minutes in all; the margin puts diodes on every net
  # over 70% of the rule.
  set rounds 0
  set antennas [check_antennas]
  while {$antennas > 0 && $rounds < 5} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
    set antennas [check_antennas]
    puts "Antenna nets after round $rounds: $antennas"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  # nothing changed: the routes stand, and the fill goes back
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_antennas.log
if {$antennas > 0} {
  puts "\[WARNING FLW-0923\] final stage: $antennas antenna nets left, see $::env(REPORTS_DIR)/6_0_antennas.log"
}
