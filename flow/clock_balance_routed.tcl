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
    if {$branch ne "" && [lsearch $finished [get_full_name $branch]] < 0} {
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
puts [format "Clock balance on the routed database: clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns" \
        $earliest $latest [expr {$latest - $earliest}] $hold]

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
  if {$new_latest > $latest + 0.001 || $new_latest - $new_earliest > $latest - $earliest + $balance_slack \
        || $new_hold < $hold_floor} {
    replace_cell $name $master
    clock_window
    lappend finished $name
    puts [format "Clock balance: %s to %s taken back (skew %.3f ns, latest %.3f ns, hold %.3f ns)" \
            $name $next [expr {$new_latest - $new_earliest}] $new_latest $new_hold]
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
