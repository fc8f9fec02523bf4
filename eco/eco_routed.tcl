# Routed check of the B ECO: extraction of the routed database, and repair of what it still finds
#
# Sourced by eco/eco.tcl after its detailed routing and antenna rounds. It needs the procedures
# report_eco and the dictionary ::before of the A database's cells (master, orientation, location),
# and the detailed router's arguments in ::route_args.
#
# The ECO's repair judges the nets that it changes by their placement estimate. Once routed, some
# come out slower: in run e8 the ECO left no slew at 1.0 ns before routing, and sign-off found 19
# pins of four register-file nets and some neighbor-scorer nets over it after routing
# (u_registers/net6246, a buf_4 into six loads, 1.082 ns at ss). Here the routed database is
# extracted as sign-off extracts it, and a slew, capacitance or hold violation left is repaired
# once more: the changed cells are legalized with every other cell locked, a resized cell that the
# placer takes over 10 um from its place in A is put back and kept from resizing, repair runs again
# so that it buffers that cell's net instead, and the changed nets are routed again.
#
# In run r14's B the put-back alone undid the whole second round: repair resized the same three
# drivers again, the placer took them 18.3 um away, and all three went back, which left two slews
# over 1.0 ns. The pre-route rounds of eco/eco.tcl keep a put-back cell from resizing in the same way.
# Trial t20 ran these passes on r14's A database with B's limits, without routing: the first pass put
# back five cells, which stayed dont_touch through the second pass. The check runs at most three
# rounds, since each reroute can leave a few pins over the limit again (r14's B: 8, then 2).

set eco_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Extraction runs in a session of its own on a copy of the database, as in A's routed repair:
# inside this one it rewrites the wires in an order that the detailed router then refuses
# (DRT-1010, non-orthogonal wires at pins).
proc eco_extract_routed {stem} {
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
      extract_parasitics -ext_model_file $::eco_rc_rules.\$rc.calibre
      write_spef $::env(RESULTS_DIR)/${stem}_\$corner.spef
    }
  }]
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
  file delete $database
  eco_read_routed $stem
}

proc eco_read_routed {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc eco_routed_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + ([sta::worst_slack -min] < 0.0) + ([sta::worst_slack -max] < 0.0)}
}

# cells as they are now: master, orientation and location
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  return $cells
}

proc eco_changed_since {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]
        || [dict get $snapshot $name] ne [eco_cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the cells changed since the snapshot, with every other cell locked.
proc eco_legalize_since {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
        && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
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

# A resized cell of A that the placer took over 10 um from its place in A goes back to its master,
# orientation and location at the snapshot, and is kept from resizing. The orientation goes back
# too: a cell flipped into the wrong row orientation leaves its supply pins off the rails (PSM-0069
# in trial e8a's first attempt). Returns the cells put back.
set eco_routed_kept {}
proc eco_put_back_far {snapshot} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set put_back {}
  foreach inst [eco_changed_since $snapshot] {
    set name [$inst getName]
    if {![dict exists $::before $name] || ![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $::before $name] master orient x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > 10 * $units} {
      lassign [dict get $snapshot $name] now_master now_orient now_x now_y
      $inst swapMaster [[ord::get_db] findMaster $now_master]
      $inst setOrient $now_orient
      $inst setLocation $now_x $now_y
      $inst setDoNotTouch 1
      lappend put_back $inst
      lappend ::eco_routed_kept $inst
    }
  }
  return $put_back
}

set eco_routed_rounds 0
eco_extract_routed 6_0_eco_routed
report_eco "After routing"
while {[eco_routed_violations] > 0 && $eco_routed_rounds < 3} {
  incr eco_routed_rounds
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  eco_read_routed 6_0_eco_routed
  set snapshot [eco_snapshot]

  # The clock tree stays frozen, as in the ECO's first repair.
  set frozen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend frozen $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
          [$iterm getInst] setDoNotTouch 1
          lappend frozen [$iterm getInst]
        }
      }
    }
  }

  # Slews are repaired with 10% to spare, against 20% before routing: the nets that are judged here
  # are routed, and only new nets rest on an estimate. Each pass repairs, legalizes and puts back the
  # resized cells of A that the placer took over 10 um; a cell put back stays dont_touch until the
  # routed check ends, so that the next pass buffers its net.
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    if {[sta::worst_slack -min] < 0.0} {
      repair_timing -hold -hold_margin 0.02 -verbose
    }
    report_eco "Routed round $eco_routed_rounds, pass $pass"
    eco_legalize_since $snapshot
    set put_back [eco_put_back_far $snapshot]
    puts "Routed round $eco_routed_rounds, pass $pass: [llength $put_back] cells put back over\
          10 um from their place in A"
    if {[llength $put_back] == 0} {
      break
    }
    eco_legalize_since $snapshot
  }
  foreach object $frozen {
    $object setDoNotTouch 0
  }

  # reroute the changed nets
  set changed_nets [dict create]
  foreach inst [eco_changed_since $snapshot] {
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
  puts "Routed round $eco_routed_rounds: [llength [eco_changed_since $snapshot]] cells changed,\
        [dict size $changed_nets] nets routed again"

  # No pin_access here, as in A's routed repair: ahead of global route it gives the detailed router a
  # design without the untouched nets' wires, and the router then routes the whole block again.
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route {*}$::route_args
    incr antenna_rounds
  }
  eco_extract_routed 6_0_eco_routed
  report_eco "After routed round $eco_routed_rounds"
}
foreach inst $eco_routed_kept {
  $inst setDoNotTouch 0
}
