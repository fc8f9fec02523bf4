# Clock balance on the repaired database, with the repair stage's extracted parasitics
#
# The tree is balanced at the placement estimate (flow/clock_trunk.tcl), and routing moves the sinks
# apart again: on run r7's repaired database clk spread from 2.528 ns (the clk0 pin of row SRAM 3) to
# 3.267 ns at ss, against 0.6 ns of skew. The early end is a few lightly loaded branches, which
# drive their leaves faster than the rest. Here the branch above the earliest sink is stepped up a
# ladder of clock delay buffers, one step at a time, while the skew falls, the latest pin stays where
# it is and hold keeps its margin. The swapped cells are legalized with every other cell locked.

set balance_target 0.55
set balance_hold_margin 0.03
set balance_ladder {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set balance_steps 16

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair_$corner.spef
}
set_propagated_clock [all_clocks]
# The history SRAMs' unused clock pins are tied low and have no arrival. ORFS sources this file
# inside a procedure, so the list that clock_window reads is global.
set ::clock_sinks [all_registers -clock [get_clocks clk] -clock_pins]

proc clock_window {} {
  set earliest 1e30
  set latest -1e30
  foreach pin $::clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $pin
    }
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest $first]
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
for {set step 0} {$step < $balance_steps && $latest - $earliest > $balance_target} {incr step} {
  set leaf [driver_of $first]
  set branch [driver_of [clock_input $leaf]]
  set name [get_full_name $branch]
  set master [get_property $branch ref_name]
  set rung [lsearch $balance_ladder $master]
  if {[lsearch $finished $name] >= 0} {
    break
  }
  if {[regexp {__clkbuf_} $master]} {
    set next [lindex $balance_ladder 0]
  } elseif {$rung >= 0 && $rung < [llength $balance_ladder] - 1} {
    set next [lindex $balance_ladder [expr {$rung + 1}]]
  } else {
    puts "Clock balance: no step left at $name ($master) above [get_full_name $first]"
    break
  }
  replace_cell $name $next
  lassign [clock_window] new_earliest new_latest new_first
  set new_hold [hold_slack]
  if {$new_latest > $latest + 0.001 || $new_latest - $new_earliest > $latest - $earliest + 0.0005 || $new_hold < $hold_floor} {
    replace_cell $name $master
    lappend finished $name
    puts [format "Clock balance: %s to %s taken back (skew %.3f ns, latest %.3f ns, hold %.3f ns)" \
            $name $next [expr {$new_latest - $new_earliest}] $new_latest $new_hold]
    continue
  }
  dict set balanced $name $next
  lassign [list $new_earliest $new_latest $new_first $new_hold] earliest latest first hold
  puts [format "Clock balance: %s to %s, skew %.3f ns, hold %.3f ns" $name $next [expr {$latest - $earliest}] $hold]
}
puts [format "Clock balance: %d branches stepped, clk %.3f to %.3f ns, skew %.3f ns, hold %.3f ns" \
        [dict size $balanced] $earliest $latest [expr {$latest - $earliest}] $hold]
