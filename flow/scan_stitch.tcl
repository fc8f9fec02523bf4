# Scan chains by location

# Seven chains run in the core domain and one (chain 7) in the control domain. Each domain's flops are
# cut into slabs from west to east with equal counts, and each chain climbs the west half of its slab
# and comes back down the east half, so that both of its ends lie at the south edge near the test pins.
set block [ord::get_db_block]
set core_chains 7

# clock domains
proc clock_sinks {net} {
  set sinks {}
  set front [list $net]
  set visited {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst findITerm SCD] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
          }
          continue
        }
        if {[$master isBlock] || [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $sinks]
}

set control_flops [clock_sinks [[$block findBTerm ctrl_clk] getNet]]
set core_flops [clock_sinks [[$block findBTerm clk] getNet]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {[llength $control_flops] + [llength $core_flops] != $scan_flops} {
  utl::error FLW 920 "scan: [llength $core_flops] core and [llength $control_flops] control flops of $scan_flops"
}

# ordering
proc location {inst} {
  return [[$inst getBBox] xMin]
}

proc climb {flops direction} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend rows [list $inst [$box xMin] [expr {[$box yMin] / $band}]]
  }
  set rows [lsort -integer -index 1 $rows]
  set rows [lsort -integer -index 2 -$direction $rows]
  set order {}
  set previous ""
  set forward 1
  set line {}
  foreach row $rows {
    if {[lindex $row 2] ne $previous && $previous ne ""} {
      lappend order {*}[expr {$forward ? $line : [lreverse $line]}]
      set forward [expr {!$forward}]
      set line {}
    }
    set previous [lindex $row 2]
    lappend line [lindex $row 0]
  }
  lappend order {*}[expr {$forward ? $line : [lreverse $line]}]
  return $order
}

proc slabs {flops count} {
  set flops [lsort -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $flops]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {int(round(double([llength $flops]) * ($i + 1) / $count))}]
    set slab [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $slab] / 2}]
    set chain [concat [climb [lrange $slab 0 [expr {$half - 1}]] increasing] \
                 [climb [lrange $slab $half end] decreasing]]

    # A synchronizer's first stage never ends a chain, since it would then drive scan_out.
    set last [expr {[llength $chain] - 1}]
    while {[string match *first_stage* [[lindex $chain $last] getName]]} {
      set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    }
    lappend chains $chain
    set start $end
  }
  return $chains
}

set chains [concat [slabs $core_flops $core_chains] [slabs $control_flops 1]]

# tie-offs on scan_out
# The RTL drives scan_out low through a tie cell and buffers. They go, so that each port has the
# chain's last flop as its only driver.
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } else {
        set loads 0
        foreach pin [$input getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          remove_drivers $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# stitching
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${index}_[llength $chain]"]
      [$inst findITerm Q] connect $source
    }
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_drivers $tied
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $source
  puts "Scan chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}
