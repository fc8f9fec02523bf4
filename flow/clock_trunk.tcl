# Clock trunks and taps

source [file join [file dirname [info script]] padding.tcl]

# The core clock climbs from its port to the middle of the band, and an H-tree of clkbuf_16 spreads
# it to eight taps, two rows of four along the band. Every sink goes to its nearest tap, and the tree
# builder builds only the levels below the taps. Clock gates are cloned by location, so that each
# drives its flops directly, and the far clock pin of each SRAM gets a buffer of its own off a tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc sram_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south 0
  set north 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$y0 < 200} {
        set south [expr {max($south, $y1)}]
      } else {
        set north [expr {min($north, $y0)}]
      }
    }
  }
  return [list $south $north]
}

proc port_x {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

lassign [sram_band] band_y0 band_y1
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set tap_rows [list [expr {$band_y0 + ($band_y1 - $band_y0) / 4}] [expr {$band_y1 - ($band_y1 - $band_y0) / 4}]]
set width [expr {$core_x1 - $core_x0}]

# clock gates
# A gate with more flops than a leaf holds, or with flops spread over more than 100 um, is cloned,
# one copy for each group of nearby flops, so that every gate drives its flops directly and the tree
# builder needs no level behind it.
set leaf_size 24
set gate_clones 0
proc groups {iterms size} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $iterms] == 1 || [llength $iterms] <= $size && $width + $height <= $reach} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? "xMin" : "yMin"}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}}} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_cell [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach group [groups $loads $leaf_size] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_cell "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_clones
    }
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gates: [llength $gates] gates, $gate_clones clones"

# core trunk
set clock_x [port_x clk]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
set net [add_buffer clock_root $trunk_cell $clock_x 12 $clock_net]
set centre [add_buffer clock_centre $trunk_cell $clock_x $band_middle $net]

set taps {}
set tap_nets {}
foreach side {0 1} {
  set half_x [expr {$core_x0 + $width * (1 + 2 * $side) / 4}]
  set half [add_buffer clock_half_$side $trunk_cell $half_x $band_middle $centre]
  foreach quarter {0 1} {
    set quarter_x [expr {$core_x0 + $width * (1 + 4 * $side + 2 * $quarter) / 8}]
    foreach row {0 1} {
      set tap_y [lindex $tap_rows $row]
      set tap_name clock_tap_[llength $taps]
      set tap_net [add_buffer $tap_name $trunk_cell $quarter_x $tap_y $half]
      lappend taps [list $quarter_x $tap_y $tap_net]
      lappend tap_nets [$tap_net getName]
    }
  }
}

# sinks to taps
# A far SRAM clock pin (beyond the band side of its macro) gets a buffer of its own at the band edge,
# fed from the nearest tap.
set far_pins 0
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[[[$iterm getInst] getMaster] isBlock] && ($y < $band_y0 - 150 || $y > $band_y1 + 150)} {
    set nearest ""
    foreach tap $taps {
      lassign $tap tap_x tap_y tap_net
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set best $distance
        set nearest $tap_net
      }
    }
    set edge_y [expr {$y < $band_y0 ? $band_y0 + 10 : $band_y1 - 10}]
    set edge_x [expr {min(max($x, $core_x0 + 20), $core_x1 - 20)}]
    set name clock_far_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    $iterm connect [add_buffer $name $branch_cell $edge_x $edge_y $nearest]
    incr far_pins
    continue
  }
  set nearest ""
  foreach tap $taps {
    lassign $tap tap_x tap_y tap_net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set best $distance
      set nearest $tap_net
    }
  }
  $iterm connect $nearest
}
puts "Clock trunk: [llength $sinks] sinks on [llength $taps] taps, $far_pins far SRAM clock pins on own buffers"

# control trunk
# The control clock has a seventh of the sinks and a shallower tree below its tap, so its trunk
# climbs into the band and detours back to the register file through seven clkbuf_16 to match the
# core's insertion delay.
set control_port [$block findBTerm ctrl_clk]
set control_clock [$control_port getNet]
set control_sinks [$control_clock getITerms]
foreach iterm $control_sinks {
  $iterm disconnect
}
set control_x [expr {[port_x ctrl_clk] - 10}]
set net [add_buffer control_root $trunk_cell $control_x 12 $control_clock]
set net [add_buffer control_gap $trunk_cell $control_x [expr {$band_y0 + 20}] $net]
set net [add_buffer control_centre $trunk_cell $control_x $band_middle $net]
set net [add_buffer control_return $trunk_cell $control_x [expr {($band_y0 + $band_middle) / 2}] $net]
set net [add_buffer control_east $trunk_cell [expr {$control_x + 340}] [expr {($band_y0 + $band_middle) / 2}] $net]
set net [add_buffer control_west $trunk_cell $control_x [expr {$band_y0 + 60}] $net]
set control_tap [add_buffer control_tap $trunk_cell $control_x [expr {$band_y0 + 40}] $net]
foreach iterm $control_sinks {
  $iterm connect $control_tap
}
lappend tap_nets [$control_tap getName]

# tree below the taps
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tap_nets]
global_connect
