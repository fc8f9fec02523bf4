# Repair on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] displacement.tcl]

# parasitics
# Each corner gets the kit's extraction rules for its own RC, maximum for slow and minimum for fast,
# and the cuts get the kit's resistance, which the technology LEF leaves out. With the flow's one
# nominal rule set, setup read 0.24 ns better than at sign-off (run r1).
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Extraction runs in a session of its own on a copy of the database. Inside this one it rewrites the
# wires in an order that the detailed router then refuses (DRT-1010, non-orthogonal wires at pins).
proc extract_corners {stem} {
  set database $::env(RESULTS_DIR)/${stem}.odb
  write_db $database
  set script $::env(OBJECTS_DIR)/${stem}_extract.tcl
  set file [open $script w]
  puts $file [subst -nocommands {
    read_db $database
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer \$layer] setResistance \$ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach {corner rc} {slow max fast min} {
      extract_parasitics -ext_model_file $::rc_rules.\$rc.calibre
      write_spef $::env(RESULTS_DIR)/${stem}_\$corner.spef
    }
  }]
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
  file delete $database
  read_corners $stem
}

proc read_corners {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc report_repair {when} {
  puts "$when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max
  report_worst_slack -min
}

# Slew and capacitance violations, plus one for a negative setup and one for a negative hold slack
proc repair_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + ([sta::worst_slack -max] < 0.0) + ([sta::worst_slack -min] < 0.0)}
}

proc violating_nets {} {
  set nets [dict create]
  set report [file join $::env(REPORTS_DIR) 5_4_repair_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  close $file
  return $nets
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA
              && $opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM
              && $opcode != $odb::dbWireDecoder_RULE && $opcode != $odb::dbWireDecoder_RECT} {
      set last {}
    }
  }
  return $length
}

extract_corners 5_4_repair
report_repair "Before repair"
set block [ord::get_db_block]
remove_fillers

# repair rounds
# A round reroutes the detoured nets, repairs the rest, reroutes what changed and extracts again.
# The second round repairs what that extraction still finds, and the third runs only if the second
# lowered the count (slew and capacitance violations, a negative setup or hold slack). In run r10 the
# first round turned 0 violations into 4 slews, 1 capacitance and setup -0.16 ns on one net that its
# own buffer could not drive, and the rule of that run (go on only while the count falls) ended
# the repair there.
set loose_diodes {}
set violations [repair_violations]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental

  # Nets that repair creates or changes have no extracted parasitics. With placement estimates set
  # up first (the flow's layer RC), repair estimates each such net from its Steiner tree, while every
  # untouched net keeps the extracted values read after the estimate, as in the B stepping's ECO.
  # Without it, repair judged new nets without wire (EST-0027): in run r10 it put a clkbuf_1,
  # u_neighbor_scorer/load_slew8534, on a net that came out of the router at 126.7 fF, and its
  # loads reached 2.313 ns at sign-off. The incremental global route starts before the estimate:
  # the other order stops repair with EST-0104.
  estimate_parasitics -placement
  read_corners 5_4_repair

  # detoured nets
  # Global route left some nets 3 to 7 times longer than their pins' spread (run r3), and antenna
  # repair then hung dozens of diodes on each. Repair buffers along the straight Steiner tree and
  # leaves such a net, whose wire alone breaks the slew limit. We take off its diodes and its wire,
  # so that it is routed again directly, and keep repair off it for this round.
  # That happens in the first round only. In run r6 the router routed two register-file nets the
  # long way again (606 and 889 um for pins 193 and 276 um apart), the second round took them out of
  # repair once more, and both ended with pins up to 1.99 ns and their drivers over the capacitance
  # limit. From the second round on, repair buffers such a net like any other (trial t12, run rp2).
  set rerouted [dict create]
  set diodes 0
  dict for {name net} [expr {$round == 1 ? [violating_nets] : {}}] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [routed_length $net]
    if {$length < 1.5 * $spread} {
      continue
    }
    puts [format "Detoured net %s: %.0f um routed, pins %.0f um apart" $name \
      [expr {double($length) / 1000}] [expr {double($spread) / 1000}]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        $iterm disconnect
        lappend loose_diodes $inst
        incr diodes
      }
    }
    dict set rerouted $name $net
    $net setDoNotTouch 1
  }
  puts "Detoured nets: [dict size $rerouted], $diodes diodes removed"

  # cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair
  # Slew and capacitance are repaired to 20% below the limits, then setup and hold with 50 ps to spare.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
  mark_locations
  detailed_placement
  report_displacement "routed repair" 10.0
  check_placement -verbose
  dict for {name net} $rerouted {
    $net setDoNotTouch 0
  }

  # rerouting
  # Every net on a new, resized or moved cell loses its wires, so that the router rebuilds it.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Rerouted nets: [dict size $rerouted]"

  # No pin_access here: run ahead of global route, it gave the detailed router a design without the
  # untouched nets' wires, and the router then routed the whole block again (run r3).
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$round.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # antennas
  # Rerouted nets can break the antenna rules again, so each round of diodes is routed in turn.
  # The diode nets' global route must accept congestion as the round's own global route does: in run
  # r8 the second round's global route ended congested, and the detailed route after the next
  # repair_antennas stopped with DRT-0352 (input route guides are congested).
  # Every antenna round repairs at the rule's own ratios. A 30% margin puts diodes on every net over
  # 70% of the rule, not only on the violators: in run r11 a first round at the margin inserted 1,491
  # diodes for 3 antenna nets and rerouted the block (15,656 violations in the first pass), and in
  # run r11a a second round at the margin inserted 1,484 diodes for the one net that the first round
  # at the rule's ratios (7 diodes) had left.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr antenna_rounds
  }

  extract_corners 5_4_repair
  report_repair "After round $round"
  set left [repair_violations]
  if {$left == 0 || ($round > 1 && $left >= $violations)} {
    break
  }
  set violations $left
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# The diodes taken off are destroyed only now. Destroyed at once, they made repair_antennas crash
# (signal 11 in RepairAntennas::setDiodeLoc).
foreach inst $loose_diodes {
  odb::dbInst_destroy $inst
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
