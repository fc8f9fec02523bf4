# Clock trunks and taps

source [file join [file dirname [info script]] padding.tcl]

# The core tree is built here level by level, from the sinks up, so the tree builder adds nothing.
# Clock gates are cloned by location so that each drives its flops directly, every near sink gets
# one first-level driver, and clkbuf_16 branches, taps and quarters are placed where that load is.
# Two clkbuf_16 roots at the clock port climb to the quarters, and the far clock pin of each SRAM
# gets a branch of its own.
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

# clock gates
# A gate with more than 24 flops, or with flops spread over more than 100 um, is cloned, one copy
# for each group of nearby flops, so that every gate drives its flops directly and the tree builder
# needs no level behind it.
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
  foreach group [groups $loads 24] {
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

# core sinks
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

# A far SRAM clock pin lies beyond the band side of its macro.
set far_sinks {}
set near_sinks {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {![[[$iterm getInst] getMaster] isBlock] || ($y >= $band_y0 - 150 && $y <= $band_y1 + 150)} {
    lappend near_sinks $iterm
  } else {
    lappend far_sinks $iterm
  }
}

# first-level drivers
# Every near sink is reached through one first-level driver: its clock gate, a leaf for a group of
# nearby ungated flops, or a pair of clkbuf_8 for a near SRAM clock pin. The leaf is sized to follow
# the gate's delay: a clkbuf_2 for 5 to 16 flops and a clkbuf_4 above that. Four flops or fewer get
# a clkdlybuf4s15_2, as any buffer that light runs 0.2 ns ahead of a loaded gate.
proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

proc build_drivers {prefix iterms staging} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set small_leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_2]
  set large_leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set pin_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set drivers {}
  set flops {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      $iterm connect $staging
      lappend drivers $iterm
    } elseif {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {double([$box xMin]) / $dbu}]
      set y [expr {double([$box yMin]) / $dbu}]
      set name ${prefix}_pin_[llength $drivers]
      set pin_feed [add_buffer ${name}_feed $pin_cell $x $y $staging]
      $iterm connect [add_buffer $name $pin_cell $x $y $pin_feed]
      lappend drivers [leaf_input $pin_feed]
    } else {
      lappend flops $iterm
    }
  }
  foreach group [expr {[llength $flops] > 0 ? [groups $flops 24] : {}}] {
    lassign [centroid $group] x y
    set cell [expr {[llength $group] > 16 ? $large_leaf_cell : [llength $group] > 4 ? $leaf_cell : $small_leaf_cell}]
    set leaf [add_buffer ${prefix}_leaf_[llength $drivers] $cell \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $staging]
    foreach iterm $group {
      $iterm connect $leaf
    }
    lappend drivers [leaf_input $leaf]
  }
  return $drivers
}

# branches, taps and quarters
# Each level is a clkbuf_16 at the centre of its group, so that every buffer drives a few loads nearby
# and the taps crowd where the sinks do. Branches take up to 12 drivers within 300 um, taps about
# eight branches, and the four quarters four taps each. Groups are halved by count, not by area,
# because the logic fills only the middle of the band.
proc build_level {prefix inputs size {reach 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set staging [odb::dbNet_create $block ${prefix}_staging]
  set outputs {}
  foreach group [groups $inputs $size $reach] {
    lassign [centroid $group] x y
    set net [add_buffer ${prefix}_[llength $outputs] $trunk_cell \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $staging]
    attach $group $net
    lappend outputs [leaf_input $net]
  }
  return $outputs
}

# A staging net is removed once its last pin has moved.
proc attach {inputs net} {
  foreach iterm $inputs {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

set staging [odb::dbNet_create $block clock_staging]
set drivers [build_drivers clock $near_sinks $staging]
set branches [build_level clock_branch $drivers 12 300]
set taps [build_level clock_tap $branches 8]
set quarter_inputs [build_level clock_quarter $taps 4]
# roots
# One root at the port drives each half of the quarters, so that no stage drives the whole climb and
# both spans. The half nearer the port gets a second clkbuf_16 so that both halves arrive together.
set halves [groups $quarter_inputs 2 1e9]
set reach {}
foreach half $halves {
  set farthest 0
  foreach iterm $half {
    set box [[$iterm getInst] getBBox]
    set farthest [expr {max($farthest, abs([$box xMin] / $dbu - $clock_x) + [$box yMin] / $dbu)}]
  }
  lappend reach $farthest
}
set side 0
foreach half $halves {
  set net [add_buffer clock_root_$side $trunk_cell [expr {$clock_x - 5 + 10 * $side}] 12 $clock_net]
  if {[lindex $reach $side] < 0.8 * [lindex $reach [expr {1 - $side}]]} {
    set net [add_buffer clock_root_${side}_delay $trunk_cell [expr {$clock_x - 5 + 10 * $side}] 40 $net]
  }
  attach $half $net
  incr side
}
# far SRAM branches
# A far pin whose band edge lies within 450 um of a tap is fed from that tap through two clkbuf_16.
# Any other is fed from its nearest quarter through three, the middle one halfway, as a feed at
# a tap that drove 1,300 um made the pin 0.3 ns late and slowed every sink of the tap. The tree
# builder gets these nets only, and leaves a net with a single sink as it is.
proc nearest {inputs x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm $inputs {
    set box [[$iterm getInst] getBBox]
    set buffer_x [expr {double([$box xMin]) / $dbu}]
    set buffer_y [expr {double([$box yMin]) / $dbu}]
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list [[[$iterm getInst] findITerm X] getNet] $buffer_x $buffer_y $distance]
    }
  }
  return $best
}

set tree_nets {}
foreach iterm $far_sinks {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set edge_y [expr {$y < $band_y0 ? $band_y0 + 10 : $band_y1 - 10}]
  set edge_x [expr {min(max($x, $core_x0 + 20), $core_x1 - 20)}]
  lassign [nearest $taps $edge_x $edge_y] tap_net tap_x tap_y distance
  if {$distance < 450} {
    set stages [list $tap_net [list $tap_x [expr {$tap_y + 10}]]]
  } else {
    lassign [nearest $quarter_inputs $edge_x $edge_y] quarter_net quarter_x quarter_y
    set stages [list $quarter_net [list $quarter_x [expr {$quarter_y + 10}]] \
                  [list [expr {($quarter_x + $edge_x) / 2}] [expr {($quarter_y + $edge_y) / 2}]]]
  }
  set name clock_far_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set feed [lindex $stages 0]
  set index 0
  foreach location [lrange $stages 1 end] {
    set feed [add_buffer ${name}_feed_$index $trunk_cell {*}$location $feed]
    incr index
  }
  set branch [add_buffer $name $trunk_cell $edge_x $edge_y $feed]
  $iterm connect $branch
  lappend tree_nets [$branch getName]
}
puts "Clock trunk: [llength $sinks] sinks, [llength $drivers] first-level drivers, [llength $branches]\
  branches, [llength $taps] taps, [llength $quarter_inputs] quarters, [llength $far_sinks] far SRAM clock pins on own branches"

# compact taps
# A tap whose branches lie within 300 um (width and height) reaches them up to 0.3 ns before a
# spread one, so it is a clkbuf_8. The taps cannot be timed here instead, because the new buffers
# carry no delay until the tree step has run.
set compact_tap_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set compact 0
foreach tap $taps {
  set xs {}
  set ys {}
  foreach iterm [[[[$tap getInst] findITerm X] getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span < 300} {
    [$tap getInst] swapMaster $compact_tap_cell
    incr compact
  }
}
puts "Clock taps: $compact of [llength $taps] taps compact"

# control trunk
# The control clock's register file is split by location over four taps with the same two levels
# below them as the core taps. A chain of clkbuf_16 with short wires ahead of them is a delay that
# matches the core trunk.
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
  set staging [odb::dbNet_create $block control_staging_$part]
  attach [build_level control_tap_${part}_branch [build_drivers control_tap_$part $group $staging] 12 200] \
    $control_tap
}

# tree builder
# Every level is built here, so the tree builder is handed the far SRAM branches only.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
global_connect
