# Clock balance on the repaired database, with the repair stage's extracted parasitics
#
# The tree is balanced at the placement estimate (flow/clock_trunk.tcl), and routing moves the sinks
# apart again: on run r7's repaired database clk spread from 2.528 ns (the clk0 pin of row SRAM 3) to
# 3.267 ns at ss, against 0.6 ns of skew. The early end is a few lightly loaded branches, which
# drive their leaves faster than the rest. Here the branch above the earliest sink is stepped up a
# ladder of clock delay buffers, one step at a time, while the skew falls, the latest pin stays where
# it is and hold keeps its margin. The swapped cells are legalized with every other cell locked.
#
# A delay buffer loads its parent net less than the clkbuf that it replaces, so a step also speeds up
# the branch's siblings a little. On run r12's repaired database the step at clock_branch_0, above
# the earliest pin, made a sibling's pin the earliest at 8 ps less, the step was taken back because
# the skew rose (0.651 -> 0.659 ns), and the balance stopped there. So a step may raise the skew by
# up to balance_slack, for the next step to take the sibling; a step that is taken back closes its
# branch, and the next step goes to the earliest pin under a branch that is still open.

set balance_target 0.55
set balance_hold_margin 0.03
set balance_setup_margin 0.02
set balance_ladder {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set balance_steps 24
set balance_slack 0.010

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_$corner.spef
}
set_propagated_clock [all_clocks]
# The history SRAMs' unused clock pins are tied low and have no arrival. ORFS sources this file
# inside a procedure, so the list that clock_window reads is global.
set ::clock_sinks [all_registers -clock [get_clocks clk] -clock_pins]

proc clock_window {} {
  set arrivals {}
  foreach pin $::clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals [list $arrival $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set ::clock_arrivals $arrivals
  return [list [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals 0 1]]
}

# The branch buffer above a clock pin: the driver of its leaf's clock input. A pin that is driven
# without a leaf between has no branch to step.
proc branch_of {pin} {
  if {[catch {driver_of [clock_input [driver_of $pin]]} branch] || [llength $branch] != 1} {
    return ""
  }
  return $branch
}

# The earliest pin whose branch is open, among the pins more than the target ahead of the latest
proc open_branch {latest target finished} {
  foreach item $::clock_arrivals {
    lassign $item arrival pin
    if {$latest - $arrival <= $target} {
      break
    }
    set branch [branch_of $pin]
    if {$branch ne "" && [lsearch -exact $finished [get_full_name $branch]] < 0} {
      return [list $pin $branch]
    }
  }
  return {}
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}

proc hold_slack {} {
  return [worst_slack -min]
}

# A leaf is a buffer or a clock gate.
proc clock_input {cell} {
  set name [get_full_name $cell]
  foreach pin {A CLK} {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found] > 0} {
      return $found
    }
  }
  error "no clock input on $name"
}

lassign [clock_window] earliest latest first
set hold [hold_slack]
set hold_floor [expr {min($hold, $balance_hold_margin)}]
# A step delays the registers that its pins launch from as well: setup at the slow corner keeps
# balance_setup_margin, or what it had if less.
set setup_floor [expr {min([worst_slack -max], $balance_setup_margin)}]
puts [format "Clock balance on the routed database: clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns, setup %.3f ns" \
        $earliest $latest [expr {$latest - $earliest}] $hold [worst_slack -max]]

# Late end
# The steps below delay the early end and leave the latest pin where it is. On run r15's repaired
# database the latest pin, 3.573 ns at ss (over the 3.5 ns insertion limit, skew 1.111 ns), sat under
# clock_branch_67, a clkbuf_4 that the placement-time balance had chosen, which drove five clock
# gates and two leaves over about 170 um with a 0.48 ns edge at ss once routed; the tap and quarter
# above it were clkbuf_8. So first the cells above the latest pin (its leaf, branches, taps and
# quarters; roots are left alone) step up the clkbuf sizes, the one nearest the pin first, while the
# latest pin comes earlier, the skew does not rise, and hold and setup keep their floors. A step that
# misses is taken back and closes its cell. On run r17's repaired database the latest pins sat under
# clock_leaf_879, a clkbuf_4 with twelve registers (0.474 ns from its input to theirs at ss), and the
# step of its branch gained 1 ps, so that the late steps stopped at 3.318 ns while the leaf itself
# could not be stepped; the leaf above the latest pin is now stepped as well.
set late_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set late_steps 40

# The trunk cells above a clock pin, nearest first, with the pin's own leaf ahead of them
proc trunk_above {pin} {
  set cells {}
  if {[catch {driver_of $pin} cell] || [llength $cell] != 1} {
    return $cells
  }
  if {[regexp {^clock_leaf_} [get_full_name $cell]]} {
    lappend cells $cell
  }
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[catch {driver_of [clock_input $cell]} cell] || [llength $cell] != 1} {
      break
    }
    if {[regexp {^clock_(branch|tap|quarter)_} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set late_finished {}
set late_stepped [dict create]
for {set step 0} {$step < $late_steps} {incr step} {
  set pin [lindex $::clock_arrivals end 1]
  set chosen ""
  foreach cell [trunk_above $pin] {
    set name [get_full_name $cell]
    set rung [lsearch -exact $late_sizes [get_property $cell ref_name]]
    if {$rung >= 0 && $rung < [llength $late_sizes] - 1 && [lsearch -exact $late_finished $name] < 0} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    puts "Clock balance: no trunk cell left to step up above the latest pin [get_full_name $pin]"
    break
  }
  set name [get_full_name $chosen]
  set master [get_property $chosen ref_name]
  set next [lindex $late_sizes [expr {[lsearch -exact $late_sizes $master] + 1}]]
  replace_cell $name $next
  lassign [clock_window] new_earliest new_latest new_first
  set new_hold [hold_slack]
  set new_setup [worst_slack -max]
  if {$new_latest > $latest - 0.001 || $new_latest - $new_earliest > $latest - $earliest + 0.001 \
        || $new_hold < $hold_floor || $new_setup < $setup_floor} {
    replace_cell $name $master
    clock_window
    lappend late_finished $name
    puts [format "Clock balance: late %s to %s taken back (skew %.3f ns, latest %.3f ns, hold %.3f ns, setup %.3f ns)" \
            $name $next [expr {$new_latest - $new_earliest}] $new_latest $new_hold $new_setup]
    continue
  }
  lassign [list $new_earliest $new_latest $new_first $new_hold] earliest latest first hold
  dict set late_stepped $name $next
  puts [format "Clock balance: late %s to %s, clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns, setup %.3f ns" \
          $name $next $earliest $latest [expr {$latest - $earliest}] $hold $new_setup]
}
puts [format "Clock balance: %d late steps, clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns" \
        [dict size $late_stepped] $earliest $latest [expr {$latest - $earliest}] $hold]

set balanced {}
set finished {}
# steps in order, and the count of steps at the smallest skew so far
set history {}
set best_skew [expr {$latest - $earliest}]
set best_count 0
for {set step 0} {$step < $balance_steps && $latest - $earliest > $balance_target} {incr step} {
  set open [open_branch $latest $balance_target $finished]
  if {$open eq {}} {
    puts "Clock balance: no open branch above a pin more than $balance_target ns ahead of the latest"
    break
  }
  lassign $open first branch
  set name [get_full_name $branch]
  set master [get_property $branch ref_name]
  set rung [lsearch $balance_ladder $master]
  if {[regexp {__clkbuf_} $master]} {
    set next [lindex $balance_ladder 0]
  } elseif {$rung >= 0 && $rung < [llength $balance_ladder] - 1} {
    set next [lindex $balance_ladder [expr {$rung + 1}]]
  } else {
    puts "Clock balance: no step left at $name ($master) above [get_full_name $first]"
    lappend finished $name
    continue
  }
  replace_cell $name $next
  lassign [clock_window] new_earliest new_latest new_first
  set new_hold [hold_slack]
  set new_setup [worst_slack -max]
  if {$new_latest > $latest + 0.001 || $new_latest - $new_earliest > $latest - $earliest + $balance_slack \
        || $new_hold < $hold_floor || $new_setup < $setup_floor} {
    replace_cell $name $master
    clock_window
    lappend finished $name
    puts [format "Clock balance: %s to %s taken back (skew %.3f ns, latest %.3f ns, hold %.3f ns, setup %.3f ns)" \
            $name $next [expr {$new_latest - $new_earliest}] $new_latest $new_hold $new_setup]
    continue
  }
  dict set balanced $name $next
  lappend history [list $name $master]
  lassign [list $new_earliest $new_latest $new_first $new_hold] earliest latest first hold
  if {$latest - $earliest < $best_skew} {
    set best_skew [expr {$latest - $earliest}]
    set best_count [llength $history]
  }
  puts [format "Clock balance: %s to %s, skew %.3f ns, hold %.3f ns" $name $next [expr {$latest - $earliest}] $hold]
}

# Steps after the smallest skew are undone, last first.
for {set i [expr {[llength $history] - 1}]} {$i >= $best_count} {incr i -1} {
  lassign [lindex $history $i] name master
  replace_cell $name $master
  if {[lsearch -index 0 [lrange $history 0 [expr {$i - 1}]] $name] >= 0} {
    dict set balanced $name $master
  } else {
    dict unset balanced $name
  }
  puts "Clock balance: $name back to $master"
}
if {[llength $history] > $best_count} {
  lassign [clock_window] earliest latest first
  set hold [hold_slack]
}
puts [format "Clock balance: %d branches stepped, clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns" \
        [dict size $balanced] $earliest $latest [expr {$latest - $earliest}] $hold]

# Leaves
# A branch whose own pins span the window cannot be stepped: on run r12's repaired database, after
# twelve branch steps (0.712 -> 0.629 ns), the earliest pins were each the only load of a small leaf
# (clock_leaf_878, a clkbuf_4 with one register, 2.438 ns) under branches whose other leaves reach
# the late end (clock_branch_105 moved the latest pin 3.067 -> 3.148 ns). The leaf above the
# earliest pin is then stepped alone: a clkbuf up the same ladder of delay buffers. A clock gate
# cannot be slowed by its size (on r12's database, sdlclkp_4 -> sdlclkp_2 made its own register 12 ps
# earlier, with less load on its branch), so a delay buffer is put between the gate and its
# registers, and steps up the ladder after that. Only leaves with few loads are stepped, and a step
# must not raise any of their pins' clock slew above the slowest clock-pin slew that the tree has
# before the balance, so that the clock-pin slew limit keeps its margin. A step stays on the same
# terms as a branch step, with leaf_slack in place of balance_slack. On run r17's repaired database
# the early end was a wall of leaves at 2.68 to 2.71 ns, among them clkbuf_2 leaves with five and six
# registers (clock_leaf_639, clock_leaf_643) that a limit of four loads left out, so that the later
# leaf steps moved other pins and the skew stayed at 0.639 ns; leaves with up to eight loads are
# stepped now, and the slew ceiling above still holds each step. With that, trial t25 kept all 48
# leaf steps there and was still gaining a few ps a step (0.598 ns) when the count stopped it; the
# count is 96.
set leaf_max_loads 8
set leaf_steps 96
set leaf_slack 0.025

proc sink_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set ::clock_pins_only {}
foreach item $::clock_arrivals {
  lappend ::clock_pins_only [lindex $item 1]
}
set slew_ceiling [sink_slew $::clock_pins_only]

# The earliest pin whose leaf is open, with the leaf's clock pins
proc open_leaf {latest target finished max_loads} {
  foreach item $::clock_arrivals {
    lassign $item arrival pin
    if {$latest - $arrival <= $target} {
      break
    }
    if {[catch {driver_of $pin} leaf] || [llength $leaf] != 1} {
      continue
    }
    set name [get_full_name $leaf]
    if {[lsearch -exact $finished $name] >= 0} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    if {[llength $loads] > $max_loads} {
      continue
    }
    return [list $pin $leaf $loads]
  }
  return {}
}

# A delay buffer after a clock gate, at its first register, driving all the gate's registers; the
# buffer's name is returned
proc insert_delay {gate loads cell name} {
  set net [get_nets -of_objects [lindex $loads 0]]
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
  lassign [$load_inst getLocation] x y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  # The tool puts the module's path ahead of the name and a number after it.
  set buffer [get_full_name [driver_of [lindex $loads 0]]]
  if {![string match *$name* $buffer] || [$block findInst $buffer] eq "NULL"} {
    error "insert_buffer made no $name"
  }
  return $buffer
}

# ... and out again: its registers go back on the gate's net.
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set leaf_history {}
set leaf_best_skew [expr {$latest - $earliest}]
set leaf_best_count 0
set leaf_finished {}
set inserted 0
for {set step 0} {$step < $leaf_steps && $latest - $earliest > $balance_target} {incr step} {
  set open [open_leaf $latest $balance_target $leaf_finished $leaf_max_loads]
  if {$open eq {}} {
    puts "Clock balance: no open leaf with at most $leaf_max_loads loads above a pin more than $balance_target ns ahead of the latest"
    break
  }
  lassign $open first leaf loads
  set name [get_full_name $leaf]
  set master [get_property $leaf ref_name]
  set rung [lsearch $balance_ladder $master]
  if {[regexp {__clkbuf_} $master]} {
    set next [lindex $balance_ladder 0]
    replace_cell $name $next
    set entry [list replace $name $master [dict exists $balanced $name]]
  } elseif {$rung >= 0 && $rung < [llength $balance_ladder] - 1} {
    set next [lindex $balance_ladder [expr {$rung + 1}]]
    replace_cell $name $next
    set entry [list replace $name $master [dict exists $balanced $name]]
  } elseif {[regexp {__sdlclkp_} $master]} {
    set next [lindex $balance_ladder 0]
    set buffer [insert_delay $leaf $loads $next clock_balance_delay_$inserted]
    incr inserted
    set entry [list insert $buffer]
    lappend leaf_finished $name
    set name $buffer
  } else {
    puts "Clock balance: no step left at leaf $name ($master) above [get_full_name $first]"
    lappend leaf_finished $name
    continue
  }
  lassign [clock_window] new_earliest new_latest new_first
  set new_hold [hold_slack]
  set new_slew [sink_slew $loads]
  set new_setup [worst_slack -max]
  if {$new_latest > $latest + 0.001 || $new_latest - $new_earliest > $latest - $earliest + $leaf_slack \
        || $new_hold < $hold_floor || $new_setup < $setup_floor || $new_slew > $slew_ceiling} {
    if {[lindex $entry 0] eq "insert"} {
      remove_delay $name
    } else {
      replace_cell $name $master
    }
    clock_window
    lappend leaf_finished $name
    puts [format "Clock balance: leaf %s to %s taken back (skew %.3f ns, latest %.3f ns, hold %.3f ns, setup %.3f ns, slew %.3f ns)" \
            $name $next [expr {$new_latest - $new_earliest}] $new_latest $new_hold $new_setup $new_slew]
    continue
  }
  lappend leaf_history $entry
  dict set balanced $name $next
  lassign [list $new_earliest $new_latest $new_first $new_hold] earliest latest first hold
  if {$latest - $earliest < $leaf_best_skew} {
    set leaf_best_skew [expr {$latest - $earliest}]
    set leaf_best_count [llength $leaf_history]
  }
  puts [format "Clock balance: leaf %s to %s, skew %.3f ns, hold %.3f ns, slew %.3f ns" \
          $name $next [expr {$latest - $earliest}] $hold $new_slew]
}

# Leaf steps after the smallest skew are undone, last first.
for {set i [expr {[llength $leaf_history] - 1}]} {$i >= $leaf_best_count} {incr i -1} {
  set entry [lindex $leaf_history $i]
  if {[lindex $entry 0] eq "insert"} {
    set name [lindex $entry 1]
    remove_delay $name
    dict unset balanced $name
    puts "Clock balance: delay $name taken out"
    continue
  }
  lassign $entry kind name master listed
  replace_cell $name $master
  if {$listed} {
    dict set balanced $name $master
  } else {
    dict unset balanced $name
  }
  puts "Clock balance: leaf $name back to $master"
}
if {[llength $leaf_history] > $leaf_best_count} {
  lassign [clock_window] earliest latest first
  set hold [hold_slack]
}
# The cells of the late steps are legalized and routed again with the others (flow/final_eco.tcl
# reads the names in balanced).
dict for {name master} $late_stepped {
  if {![dict exists $balanced $name]} {
    dict set balanced $name $master
  }
}
puts [format "Clock balance: %d leaf steps kept, %d cells stepped or added in all, clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns, setup %.3f ns" \
        $leaf_best_count [dict size $balanced] $earliest $latest [expr {$latest - $earliest}] $hold [worst_slack -max]]
