# Clock trunks and taps

source [file join [file dirname [info script]] padding.tcl]

# The core clock climbs from its port to the middle of the band, and an H-tree of clkbuf_16 spreads
# it to sixteen taps, four rows of four along the band. Every sink goes to its nearest tap, and the
# two levels below each tap are built here too, so the tree builder adds nothing. Clock gates are
# cloned by location, so that each drives its flops directly, and the far clock pin of each SRAM
# gets a branch of its own off the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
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
set width [expr {$core_x1 - $core_x0}]

# clock gates
# A gate with more flops than a leaf holds, or with flops spread over more than 100 um, is cloned,
# one copy for each group of nearby flops, so that every gate drives its flops directly and the tree
# builder needs no level behind it.
set leaf_size 24
set gate_clones 0
proc groups {iterms size {reach 100}} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || [llength $iterms] <= $size
      && $width + $height <= $reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? "xMin" : "yMin"}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}}} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
            [groups [lrange $sorted $half end] $size $reach]]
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
# The trunk is four clkbuf_16 deep to the taps: the root climbs to the middle of the band, a centre
# buffer for each side runs along it, and a quarter buffer drives a column of four taps. A stage that
# drives more than about 250 fF costs 0.7 ns at the slow corner, and a stage of its own 0.3 ns, so no
# stage drives more than one span of the H-tree.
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
set root [add_buffer clock_root $trunk_cell $clock_x 12 $clock_net]
set tap_rows {}
foreach row {0 1 2 3} {
  lappend tap_rows [expr {$band_y0 + ($band_y1 - $band_y0) * (2 * $row + 1) / 8}]
}

set taps {}
set quarters {}
foreach side {0 1} {
  set centre [add_buffer clock_centre_$side $trunk_cell $clock_x $band_middle $root]
  foreach quarter {0 1} {
    set quarter_x [expr {$core_x0 + $width * (1 + 4 * $side + 2 * $quarter) / 8}]
    set quarter_net [add_buffer clock_quarter_[llength $quarters] $trunk_cell $quarter_x $band_middle $centre]
    lappend quarters [list $quarter_x $quarter_net]
    foreach tap_y $tap_rows {
      set tap_net [add_buffer clock_tap_[llength $taps] $trunk_cell $quarter_x $tap_y $quarter_net]
      lappend taps [list $quarter_x $tap_y $tap_net]
    }
  }
}

# far SRAM clock pins
# A far SRAM clock pin (beyond the band side of its macro) gets a branch of three clkbuf_16 off the
# nearest quarter net, which arrives with the flop leaves. The tree builder gets these nets only, and
# leaves a net with a single sink as it is.
set far_pins 0
set tree_nets {}
set near_sinks {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {![[[$iterm getInst] getMaster] isBlock] || ($y >= $band_y0 - 150 && $y <= $band_y1 + 150)} {
    lappend near_sinks $iterm
    continue
  }
  set nearest ""
  foreach quarter $quarters {
    lassign $quarter quarter_x quarter_net
    if {$nearest eq "" || abs($quarter_x - $x) < $best} {
      set best [expr {abs($quarter_x - $x)}]
      set nearest $quarter_net
      set feed_x $quarter_x
    }
  }
  set edge_y [expr {$y < $band_y0 ? $band_y0 + 10 : $band_y1 - 10}]
  set edge_x [expr {min(max($x, $core_x0 + 20), $core_x1 - 20)}]
  set name clock_far_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set feed [add_buffer ${name}_feed $trunk_cell $feed_x [expr {$band_middle + 10}] $nearest]
  set feed [add_buffer ${name}_delay $trunk_cell $feed_x [expr {$band_middle + 20}] $feed]
  set branch [add_buffer $name $trunk_cell $edge_x $edge_y $feed]
  $iterm connect $branch
  lappend tree_nets [$branch getName]
  incr far_pins
}

# leaves
# Below each tap there are two levels for every flop. Flops without a clock gate get a clkbuf_8 leaf
# for each group of nearby pins, in the place that a gate takes for gated flops, and a near SRAM clock
# pin two clkbuf_8 of its own, as a lone pin loads a leaf far less than a group does. Gates and leaves
# are grouped again behind clkbuf_16 on the tap net.
proc build_leaves {prefix tap_net iterms} {
  set block [ord::get_db_block]
  set leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set dbu [$block getDbUnitsPerMicron]
  set first {}
  set flops {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      lappend first $iterm
    } elseif {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {double([$box xMin]) / $dbu}]
      set y [expr {double([$box yMin]) / $dbu}]
      set name ${prefix}_pin_[llength $first]
      set pin_feed [add_buffer ${name}_feed $leaf_cell $x $y $tap_net]
      $iterm disconnect
      $iterm connect [add_buffer $name $leaf_cell $x $y $pin_feed]
      lappend first [leaf_input $pin_feed]
    } else {
      lappend flops $iterm
    }
  }
  foreach group [expr {[llength $flops] > 0 ? [groups $flops 24] : {}}] {
    lassign [centroid $group] x y
    set leaf [add_buffer ${prefix}_leaf_[llength $first] $leaf_cell \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $tap_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend first [leaf_input $leaf]
  }
  set count 0
  foreach group [groups $first 16 300] {
    lassign [centroid $group] x y
    set branch [add_buffer ${prefix}_branch_$count $trunk_cell \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $tap_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    incr count
  }
  return $count
}

proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

set tap_sinks [dict create]
foreach iterm $near_sinks {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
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
  dict lappend tap_sinks [$nearest getName] $iterm
}
set branches 0
foreach tap $taps {
  set tap_net [lindex $tap 2]
  if {[dict exists $tap_sinks [$tap_net getName]]} {
    incr branches [build_leaves [string map {_clock ""} [$tap_net getName]] $tap_net \
                     [dict get $tap_sinks [$tap_net getName]]]
  } else {
    odb::dbInst_destroy [$block findInst [string map {_clock ""} [$tap_net getName]]]
    odb::dbNet_destroy $tap_net
  }
}
puts "Clock trunk: [llength $sinks] sinks on [llength $taps] taps through $branches branches,\
  $far_pins far SRAM clock pins on own branches"

# control trunk
# The control clock's register file is split by location over four taps with the same two levels
# below them. A chain of clkbuf_16 with short wires ahead of them is a delay that matches the core
# trunk.
set control_port [$block findBTerm ctrl_clk]
set control_clock [$control_port getNet]
set control_sinks [$control_clock getITerms]
foreach iterm $control_sinks {
  $iterm disconnect
}
set control_x [expr {[port_x ctrl_clk] - 10}]
set net [add_buffer control_root $trunk_cell $control_x 12 $control_clock]
set control_stages 4
for {set stage 0} {$stage < $control_stages} {incr stage} {
  set net [add_buffer control_delay_$stage $trunk_cell $control_x [expr {60 + 60 * $stage}] $net]
}
set sorted [lsort -command [list apply {{a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}}}] $control_sinks]
set count [llength $sorted]
lassign [centroid $sorted] spread_x spread_y
set spread [add_buffer control_spread $trunk_cell [expr {double($spread_x) / $dbu}] \
              [expr {double($spread_y) / $dbu}] $net]
foreach part {0 1 2 3} {
  set group [lrange $sorted [expr {$count * $part / 4}] [expr {$count * ($part + 1) / 4 - 1}]]
  lassign [centroid $group] group_x group_y
  set control_tap [add_buffer control_tap_$part $trunk_cell \
                     [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] $spread]
  foreach iterm $group {
    $iterm connect $control_tap
  }
  build_leaves control_tap_$part $control_tap $group
}

# tree builder
# Every level is built here, so the tree builder is handed the far SRAM branches only.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
global_connect
