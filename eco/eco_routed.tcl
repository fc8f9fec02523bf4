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
# once more: repair runs in up to four passes, each followed by legalization of the changed cells
# with every other cell locked, and a resized cell that the placer takes over 10 um from its place in
# A is put back and kept from resizing; a slew that the passes leave gets a buffer of its own
# (eco_buffer_left below); the changed nets are routed again, and the database is extracted again.
#
# In run r14's B the put-back alone undid the whole second round: repair resized the same three
# drivers again, the placer took them 18.3 um away, and all three went back, which left two slews
# over 1.0 ns. The pre-route rounds of eco/eco.tcl keep a put-back cell from resizing in the same way.
# Trial t20 ran the passes on r14's A database with B's limits, without routing: the first pass put
# back five cells, which stayed dont_touch through the second pass. Trial t21 ran the check of
# 3b1811e (passes, no buffers of its own) on r12's B database: 13 pins, then 5, then 3 that repair
# no longer changed. The check runs at most three rounds, since each reroute can leave a few pins
# over the limit again (r14's B: 8, then 2), and ends early when a round changes nothing.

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

# A pin that the repair passes leave over the slew limit gets a buffer of its own. Repair judges a net
# by its own Steiner estimate, and a routed net that is longer than that estimate can stay over the
# limit at extraction while repair sees nothing to buffer: in trial t21 (this check on r12's B) three
# pins of applied_config[107] stayed at 1.03 ns through two rounds, a sdfxtp_1 driving its scan
# neighbour 7 um away and a buffer 150 um away, with the register put back from a resize that the
# placer had carried over 10 um. Where the driver's own pin is over the limit, a buffer beside the
# driver takes the loads over 20 um away (all loads if none is); otherwise a buffer at the centre of
# the loads over the limit takes those loads. Nets of the clock tree and nets without a driving cell
# are left alone. Returns the number of buffers added.
proc eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  }
  return [list $x $y]
}

proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != [sta::max_slew_violation_count]} {
    error "routed check: [llength $names] pins read from the slew report, [sta::max_slew_violation_count] counted"
  }
  return $names
}

proc eco_find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "routed check: no pin $name"
  }
  return $pin
}

# The pins over the slew limit at the round's extraction whose nets no pass has changed: repair may
# have resized a cell on such a net and then seen it put back, after which the net is judged by its
# placement estimate and no longer shows the extracted slew (trial t22's first attempt).
proc eco_unrepaired {names snapshot} {
  set changed [dict create]
  foreach inst [eco_changed_since $snapshot] {
    dict set changed [$inst getName] 1
  }
  set left {}
  foreach name $names {
    set touched 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [eco_find_pin $name]]] {
      if {[dict exists $changed [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
        set touched 1
      }
    }
    if {!$touched} {
      lappend left $name
    }
  }
  return $left
}

proc eco_buffer_left {round names} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set violators [lmap name $names {eco_find_pin $name}]
  set violating [dict create]
  foreach pin $violators {
    dict set violating [get_full_name $pin] 1
  }
  set nets [dict create]
  foreach pin $violators {
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
    }
  }
  set added 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    lassign [eco_pin_xy $driver] driver_x driver_y
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[dict exists $violating [get_full_name $driver]]} {
      set chosen {}
      foreach load $loads {
        lassign [eco_pin_xy $load] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $units} {
          lappend chosen $load
        }
      }
      if {[llength $chosen] == 0} {
        set chosen $loads
      }
      set x $driver_x
      set y $driver_y
    } else {
      set chosen {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        if {[dict exists $violating [get_full_name $load]]} {
          lappend chosen $load
          lassign [eco_pin_xy $load] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      if {[llength $chosen] == 0} {
        continue
      }
      set x [expr {$sum_x / [llength $chosen]}]
      set y [expr {$sum_y / [llength $chosen]}]
    }
    set buffer eco_slew_${round}_$added
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -load_pins $chosen \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    # The tool adds a number to the name.
    set made [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [lindex $chosen 0]] -filter "direction==output"]]]
    puts "Routed round $round: buffer $made on $name for [llength $chosen] of [llength $loads] loads"
    incr added
  }
  return $added
}

# The pins over a limit at the routed database's extraction are listed, so that the log shows which
# nets each round leaves.
proc eco_report_routed {when} {
  report_eco $when
  report_check_types -max_slew -max_capacitance -violators
}

set eco_routed_rounds 0
eco_extract_routed 6_0_eco_routed
eco_report_routed "After routing"
while {[eco_routed_violations] > 0 && $eco_routed_rounds < 3} {
  incr eco_routed_rounds
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  eco_read_routed 6_0_eco_routed
  set snapshot [eco_snapshot]
  set extracted [eco_slew_violators]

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
  # routed check ends, so that the next pass does not resize it again. What the passes leave over the
  # slew limit gets its own buffer (eco_buffer_left).
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    if {[sta::worst_slack -min] < 0.0} {
      repair_timing -hold -hold_margin 0.02 -verbose
    }
    eco_report_routed "Routed round $eco_routed_rounds, pass $pass"
    eco_legalize_since $snapshot
    set put_back [eco_put_back_far $snapshot]
    puts "Routed round $eco_routed_rounds, pass $pass: [llength $put_back] cells put back over\
          10 um from their place in A"
    if {[llength $put_back] == 0} {
      break
    }
    eco_legalize_since $snapshot
  }
  set left [lsort -unique [concat [eco_unrepaired $extracted $snapshot] [eco_slew_violators]]]
  if {[llength $left] > 0} {
    set added [eco_buffer_left $eco_routed_rounds $left]
    if {$added > 0} {
      eco_legalize_since $snapshot
      eco_report_routed "Routed round $eco_routed_rounds, after $added buffers"
    }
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
  # A round that changes nothing would only route and extract the same database again (trial t21's
  # third round).
  if {[dict size $changed_nets] == 0} {
    global_route -end_incremental -allow_congestion
    puts "Routed round $eco_routed_rounds changed nothing, and the check ends"
    break
  }

  # No pin_access here, as in A's routed repair: ahead of global route it gives the detailed router a
  # design without the untouched nets' wires, and the router then routes the whole block again.
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 8} {
    repair_antennas -allow_congestion
    detailed_route {*}$::route_args
    incr antenna_rounds
  }
  eco_extract_routed 6_0_eco_routed
  eco_report_routed "After routed round $eco_routed_rounds"
}
foreach inst $eco_routed_kept {
  $inst setDoNotTouch 0
}
