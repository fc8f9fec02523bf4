# B-stepping ECO on the routed A database: hold at 60 ps and data-net transition at 1.0 ns

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics
# As in the repair on the routed database, each corner gets the kit's extraction rules for its own
# RC and the kit's cut resistances, so that repair sees the slews and slacks that sign-off will see.
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules.$rc.calibre
  write_spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

# Nets that repair creates or changes have no extracted parasitics. With placement estimates set up
# first (the flow's layer RC, fitted to sign-off's extraction), repair estimates each such net from
# its Steiner tree, while every untouched net keeps its extracted values from the SPEF read after the
# estimate. Without it, trial e1's repair judged its new nets without wire (EST-0027).
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  }
}

# constraints
# The port budgets pick their reference register from the extracted arrivals, and the SDC's loads are
# timed right only once a SPEF is read after them, so the parasitics are read on both sides of it.
# Fill comes out first, and the incremental global route starts before the estimate is set up: the
# other order stops repair with EST-0104 (inconsistent parasitics state).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_parasitics
set ::clock_tree_built 1
read_sdc eco/flow.sdc
set_propagated_clock [all_clocks]
read_parasitics

proc report_eco {when} {
  puts "$when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max
  report_worst_slack -min
}
report_eco "Before ECO"

# cells before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# frozen clock tree
# The tree's buffers and nets stay as built. Registers and clock gates stay free, because a
# dont_touch cell also refuses a buffer in front of its data pins, which stops repair (RSZ-3006).
set untouchable {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        lappend untouchable [$iterm getInst]
      }
    }
  }
}
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# legalization
# Every cell that the repair left alone is LOCKED, so that only new and resized cells move.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source flow/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Resized A cells that the placer took over 10 um away, in x plus y.
proc far_cells {} {
  set block [ord::get_db_block]
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      continue
    }
    lassign [dict get $::before $name] master orient x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
      lappend far $inst
    }
  }
  return $far
}

# repair
# Slew and capacitance are repaired with 20% to spare, since rerouted nets come out longer than their
# Steiner estimate. Hold gets 20 ps past the 60 ps uncertainty, and setup is repaired only where the
# new buffers cost it. Buffer removal is left out, because it would take A's cells away.
#
# A resized cell in a full row can find its nearest gap over 10 um away (up to 36 um on the first
# trial). Such a cell is put back as it was in A, kept from resizing, and the next round buffers
# its net instead. Freeing its neighbours instead let the placer carry them up to 25 um.
#
# Legalizing moves new buffers too: in trial e1 some that repair had put over the SRAMs went up to
# 247 um, and their nets were never judged again. The nets of moved cells are estimated afresh, so a
# round that leaves a slew, capacitance or hold violation after legalizing is followed by another,
# as long as the count still falls.
proc legal_violations {} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set hold [sta::worst_slack -min]
  puts [format "After legalizing: %d slew and %d capacitance violations, worst hold slack %.3f ns" \
          $slews $caps $hold]
  return [expr {$slews + $caps + ($hold < 0.0)}]
}

set reverted {}
for {set round 1} {$round <= 4} {incr round} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -hold -hold_margin 0.02 -verbose
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
  report_eco "After repair round $round"
  legalize
  set far [far_cells]
  puts "Round $round: [llength $far] resized cells over 10 um from their place"
  foreach inst $far {
    lassign [dict get $before [$inst getName]] master orient x y
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    lappend reverted $inst
  }
  if {[llength $far] > 0} {
    legalize
  }
  set left [legal_violations]
  if {[llength $far] == 0 && ($left == 0 || ($round > 1 && $left >= $previous))} {
    break
  }
  set previous $left
}
report_eco "After repair"

foreach inst [concat $untouchable $reverted] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}

# The A database may hold cells inside the conb_1 padding, which stay where they are, so the
# legality check runs without the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# touched cells
set touched 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr touched
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master orient x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / [$block getDbUnitsPerMicron]}]
    if {$distance > 10.0} {
      puts "Moved [format %.2f $distance] um: $name ($master to [[$inst getMaster] getName])"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO cells added, resized or moved: $touched"

# rerouting
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouted nets: [dict size $changed_nets]"

# The global router takes its pin access from the detailed router, which has none yet for new cells.
pin_access
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# antennas
# Every round repairs at the rule's own ratios, as in A's routed repair and final stage. With a 30%
# margin, the first attempt of run e6 put 1,426 diodes on its 69 antenna nets and the nets near them,
# which alone are 2.8% of A's standard cells against the ECO's 4% budget of touched cells.
# The rounds go on while nets remain, at most eight, here and in the routed check. In run r21 three
# rounds in each left one net into an SRAM data pin (u_row_sram_5/net8057, 464 um of met4 into din0[2],
# a side-area ratio of 12,419 against 7,329 with its 19 diodes); trial t26 mended it with three more
# rounds of 11, 11 and 8 diodes.
set rounds 0
while {[check_antennas] && $rounds < 8} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}

# routed check (eco/eco_routed.tcl)
# The routed database is kept ahead of the check, so that a change to the check can be tried on it
# without routing the ECO again.
write_db $::env(RESULTS_DIR)/6_0_eco_routed_start.odb
source eco/eco_routed.tcl

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# A database that the router or the antenna check leaves dirty is kept under another name for study,
# and the stage fails.
if {$violations > 0 || $antennas > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
  puts "Error: the ECO leaves $violations routing and $antennas antenna violations"
  exit 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
