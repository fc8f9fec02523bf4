# Clock trunks and taps

source [file join [file dirname [info script]] padding.tcl]

# The core tree is built here level by level, from the sinks up, so the tree builder adds nothing.
# Every register and SRAM clock pin is reached through the same kinds of stage: clkbuf_16 roots,
# quarters, taps and branches, then a leaf of drive strength 4 (its clock gate, or a clkbuf_4 where
# it has none). The tree is then timed with propagated clocks and balanced by stepping cell sizes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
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

# leaf groups
# A leaf drives at most 12 clock pins within 60 um (width plus height). That keeps the load of a
# drive-4 leaf near 40 fF, where its edge at the clock pins stays under 150 ps at the typical corner.
set ::leaf_size 12
set ::leaf_reach 60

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

# clock gates
# Each gate is cloned, one sdlclkp_4 for each leaf group of its flops, so that every gate is a leaf.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_cell [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set enable_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set gate_clones 0
set enable_buffers 0
foreach gate $gates {
  if {[[$gate getMaster] getName] ne [$gate_cell getName]} {
    $gate swapMaster $gate_cell
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set index 0
  set copies {}
  foreach group [groups $loads $::leaf_size $::leaf_reach] {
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
    lappend copies $copy
    $copy setLocation {*}[centroid $group]
    $copy setPlacementStatus PLACED
    incr index
  }

  # The copies share the gate's enable, which would leave a small driver with a long net and a slow
  # edge at every GATE pin, so a gate with five or more copies gets an enable buffer of its own.
  if {[llength $copies] >= 5} {
    set pins {}
    foreach copy $copies {
      lappend pins [$copy findITerm GATE]
    }
    set buffer [odb::dbInst_create $block $enable_cell "[$gate getName]_enable"]
    $buffer setLocation {*}[centroid $pins]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$gate findITerm GATE] getNet]
    set net [odb::dbNet_create $block "[$gate getName]_enable_net"]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    incr enable_buffers
  }
}
puts "Clock gates: [llength $gates] gates, $gate_clones clones, $enable_buffers enable buffers"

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

# leaves
# Gates are leaves already. Ungated flops get a clkbuf_4 for each leaf group, and a near SRAM clock
# pin a clkbuf_4 of its own.
proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

proc build_leaves {prefix iterms staging} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set flops {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      $iterm connect $staging
      lappend leaves $iterm
    } elseif {[$master isBlock]} {
      set box [$iterm getBBox]
      set net [add_buffer ${prefix}_leaf_[llength $leaves] $::leaf_cell \
                 [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $staging]
      $iterm connect $net
      lappend leaves [leaf_input $net]
    } else {
      lappend flops $iterm
    }
  }
  foreach group [expr {[llength $flops] > 0 ? [groups $flops $::leaf_size $::leaf_reach] : {}}] {
    lassign [centroid $group] x y
    set net [add_buffer ${prefix}_leaf_[llength $leaves] $::leaf_cell \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $staging]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend leaves [leaf_input $net]
  }
  return $leaves
}

# branches, taps and quarters
# Each level is a clkbuf_16 at the centre of its group, so that every buffer drives a few loads nearby
# and the taps crowd where the sinks do. Branches take up to 12 leaves within 300 um, and the
# branches are shared out over sixteen taps and those over four quarters. Groups are halved by count,
# not by area, because the logic fills only the middle of the band.
proc build_level {prefix inputs size {reach 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set staging [odb::dbNet_create $block ${prefix}_staging]
  set outputs {}
  foreach group [groups $inputs $size $reach] {
    lassign [centroid $group] x y
    set net [add_buffer ${prefix}_[llength $outputs] $::trunk_cell \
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
set leaves [build_leaves clock $near_sinks $staging]
set branches [build_level clock_branch $leaves 12 300]
set taps [build_level clock_tap $branches [expr {([llength $branches] + 15) / 16}]]
set quarter_inputs [build_level clock_quarter $taps [expr {([llength $taps] + 3) / 4}]]

# roots
# One root drives each half of the quarters, so that no stage drives both spans. The half nearer the
# port gets a second clkbuf_16 so that both halves arrive together.
# The roots stand at the band's south edge above the port, and the port net climbs the south pin gap
# to them. Placed at the port (runs r5 and r6), each root net had to leave the pin strip below the
# south SRAMs, and the global route of r6 took the west one 621 um along the die edge on met1 and
# 641 um up the 60 um channel between the two western SRAMs on met2, with set_routing_layers -clock
# met3-met4 in force (run c6). From the band edge both root nets start above the SRAMs: on r6's
# placement that halved the west root net's met1 and met2 and brought the latest clock pin 0.40 ns
# earlier at the global-route estimate, for 0.19 ns more at the placement estimate (trial t13, run c7).
set halves [groups $quarter_inputs [expr {([llength $quarter_inputs] + 1) / 2}] 1e9]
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
set root_drivers {}
foreach half $halves {
  set root_x [expr {$clock_x - 5 + 10 * $side}]
  set net [add_buffer clock_root_$side $::trunk_cell $root_x [expr {$band_y0 + 10}] $clock_net]
  if {[lindex $reach $side] < 0.8 * [lindex $reach [expr {1 - $side}]]} {
    set net [add_buffer clock_root_${side}_delay $::trunk_cell $root_x [expr {$band_y0 + 40}] $net]
  }
  attach $half $net
  lappend root_drivers [[[$net getFirstOutput] getInst] findITerm A]
  incr side
}

# far SRAM clock pins
# A far pin keeps the stages of every other sink: a tap-level clkbuf_16 (its nearest tap, or a
# feed halfway from its nearest quarter when no tap lies within 450 um of the band edge), a
# branch-level clkbuf_16 at the band edge, and a clkbuf_4 leaf at the pin. The tree builder gets
# the leaf nets only, and leaves a net with a single sink as it is.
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
set far_leaves {}
foreach iterm $far_sinks {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set edge_y [expr {$y < $band_y0 ? $band_y0 + 10 : $band_y1 - 10}]
  set edge_x [expr {min(max($x, $core_x0 + 20), $core_x1 - 20)}]
  set name clock_far_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  lassign [nearest $taps $edge_x $edge_y] feed tap_x tap_y distance
  if {$distance >= 450} {
    lassign [nearest $quarter_inputs $edge_x $edge_y] quarter_net quarter_x quarter_y
    set feed [add_buffer ${name}_feed $::trunk_cell [expr {($quarter_x + $edge_x) / 2}] \
                [expr {($quarter_y + $edge_y) / 2}] $quarter_net]
  }
  set branch [add_buffer ${name}_branch $::trunk_cell $edge_x $edge_y $feed]
  set leaf [add_buffer $name $::leaf_cell $x $y $branch]
  $iterm connect $leaf
  lappend far_leaves [leaf_input $leaf]
  lappend tree_nets [$leaf getName]
}
puts "Clock trunk: [llength $sinks] sinks, [llength $leaves] leaves, [llength $branches] branches,\
  [llength $taps] taps, [llength $quarter_inputs] quarters, [llength $far_sinks] far SRAM clock pins"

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
set net [add_buffer control_root $::trunk_cell $control_x 12 $control_clock]
set control_stages 4
for {set stage 0} {$stage < $control_stages} {incr stage} {
  set net [add_buffer control_delay_$stage $::trunk_cell $control_x [expr {60 + 60 * $stage}] $net]
}
set sorted [lsort -command [list apply {{a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}}}] $control_sinks]
set count [llength $sorted]
lassign [centroid $sorted] spread_x spread_y
set spread [add_buffer control_spread $::trunk_cell [expr {double($spread_x) / $dbu}] \
              [expr {double($spread_y) / $dbu}] $net]
set control_leaves {}
foreach part {0 1 2 3} {
  set group [lrange $sorted [expr {$count * $part / 4}] [expr {$count * ($part + 1) / 4 - 1}]]
  lassign [centroid $group] group_x group_y
  set control_tap [add_buffer control_tap_$part $::trunk_cell \
                     [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] $spread]
  set staging [odb::dbNet_create $block control_staging_$part]
  set part_leaves [build_leaves control_tap_$part $group $staging]
  lappend control_leaves {*}$part_leaves
  attach [build_level control_tap_${part}_branch $part_leaves 12 200] $control_tap
}

# balance
# The new tree is timed with propagated clocks and placement parasitics, and cells are stepped along
# a ladder of sizes in rounds: quarters, taps and branches first, then leaves. A swap drops the
# parasitics of the nets at the cell, so the whole design is estimated again after each round, not
# after each swap.
proc sink_pins {inst} {
  set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  set pins {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match *diode* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
      lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    } else {
      lappend pins {*}[sink_pins $load]
    }
  }
  return $pins
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  return [lsort -real $times]
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc median {times} {
  return [lindex $times [expr {[llength $times] / 2}]]
}

# A step of +1 makes the cell slower, -1 faster. The ladder ends are kept.
proc ladder {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *dlclkp* $name]} {
    return {sdlclkp_4 sdlclkp_2}
  }
  if {[dict exists $::leaf_pins $inst]} {
    return {clkbuf_8 clkbuf_4 clkbuf_2}
  }
  if {[string match clock_branch_* [$inst getName]] || [string match clock_far_*_branch [$inst getName]]} {
    return {clkbuf_16 clkbuf_8 clkbuf_4}
  }
  return {clkbuf_16 clkbuf_8}
}

proc step {inst direction} {
  set cells [ladder $inst]
  set index [lsearch -exact $cells [string range [[$inst getMaster] getName] 17 end]]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $cells]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $cells $next]]
  return 1
}

proc window {pins_of} {
  set earliest 1e9
  set latest 0
  dict for {inst pins} $pins_of {
    set times [arrivals $pins]
    set earliest [expr {min($earliest, [lindex $times 0])}]
    set latest [expr {max($latest, [lindex $times end])}]
  }
  return [list $earliest $latest]
}

# A slower step that brought its sinks to the ceiling, their edge over the slew guard or its own
# output edge over 0.45 ns is taken back and held.
proc take_back {slowed pins_of ceiling held_name} {
  upvar $held_name held
  estimate_parasitics -placement
  set taken 0
  foreach inst $slowed {
    set pins [dict get $pins_of $inst]
    set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set edge [get_property [get_pins [$inst getName]/$output] slew_max]
    if {[lindex [arrivals $pins] end] > $ceiling - 0.01 || [worst_slew $pins] > $::slew_guard
        || $edge > 0.45} {
      step $inst -1
      dict set held $inst 1
      incr taken
    }
  }
  if {$taken > 0} {
    estimate_parasitics -placement
  }
  return $taken
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# heavy trunk nets
# A quarter or tap whose output edge is slower than 0.3 ns at the slow corner drives too much wire,
# and its loads come late and scattered, so it is split in two, each half of its loads on a copy
# placed at their centre.
set ::splits 0
proc split_heavy {inputs limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outputs {}
  foreach iterm $inputs {
    set inst [$iterm getInst]
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    lappend outputs $iterm
    if {[llength $loads] < 2 || [get_property [get_pins [$inst getName]/X] slew_max] <= $limit} {
      continue
    }
    lassign [groups $loads [expr {([llength $loads] + 1) / 2}] 1e9] first second
    $inst setLocation {*}[centroid $first]
    lassign [centroid $second] x y
    set copy [add_buffer [$inst getName]_split_[incr ::splits] [$inst getMaster] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$iterm getNet]]
    attach $second $copy
    lappend outputs [leaf_input $copy]
  }
  return $outputs
}

for {set pass 0} {$pass < 2} {incr pass} {
  set taps [split_heavy $taps 0.3]
  estimate_parasitics -placement
  set quarter_inputs [split_heavy $quarter_inputs 0.3]
  estimate_parasitics -placement
}
puts "Clock trunk: [llength $quarter_inputs] quarters and [llength $taps] taps after splitting"

# near roots
# After the quarters are split, each root drives seven or so quarters over about 2.9 mm, and its
# edge at ss is set by that wire's capacitance (1.09 ns in run r7 against B's 1.0 ns; halving the
# net's resistance took off only 0.18 ns). The half of its loads nearer the port moves to a second
# root beside it, which gets a delay stage when that half reaches less than 0.8 of the far half, so
# that its sinks do not come early (run c9).
proc reach_of {iterms clock_x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set farthest [expr {max($farthest, abs([$box xMin] / $dbu - $clock_x) + [$box yMin] / $dbu)}]
  }
  return $farthest
}
set roots_before $root_drivers
set root_drivers {}
foreach iterm $roots_before {
  set inst [$iterm getInst]
  set loads {}
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT" && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
      lappend loads $load
    }
  }
  lappend root_drivers $iterm
  if {[llength $loads] < 2} {
    continue
  }
  lassign [groups $loads [expr {([llength $loads] + 1) / 2}] 1e9] first second
  if {[reach_of $first $clock_x] > [reach_of $second $clock_x]} {
    lassign [list $first $second] far near
  } else {
    lassign [list $second $first] far near
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set x [expr {$x < $clock_x ? $x - 12 : $x + 12}]
  set y [expr {double([$box yMin]) / $dbu}]
  set net [add_buffer [$inst getName]_near $::trunk_cell $x $y [$iterm getNet]]
  lappend root_drivers [leaf_input $net]
  if {[reach_of $near $clock_x] < 0.8 * [reach_of $far $clock_x]} {
    set net [add_buffer [$inst getName]_near_delay $::trunk_cell $x [expr {$y + 30}] $net]
  }
  attach $near $net
  puts [format "Clock trunk: %s keeps %d loads (reach %.0f um), %d move to a near root (reach %.0f um)" \
          [$inst getName] [llength $far] [reach_of $far $clock_x] [llength $near] [reach_of $near $clock_x]]
}
estimate_parasitics -placement

# diodes on long trunk wires
# Global route's antenna repair puts a diode on a net that breaks the rule and routes the net again,
# and that second route does not keep clock nets on met3 and met4: in run r5 the root nets came back
# with 0.9 to 1.5 mm on met1 and met2. So every load of a trunk net that lies more than 150 um from
# its driver gets a diode beside it here, and the net is routed once, with its diode, on the clock
# layers. A far SRAM leaf's own net is left out: with a diode it would have two sinks, and the tree
# builder, which is handed those nets, would buffer it again.
set diode_cell [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(clock_(root|quarter|tap)|clock_far_.*_(feed|branch)$|control_)} \
                                 [[$driver getInst] getName]]} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) <= 150 * $dbu} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_cell clock_diode_$diodes]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
puts "Clock trunk: $diodes diodes at trunk loads over 150 um from their drivers"
estimate_parasitics -placement

set ::leaf_pins {}
foreach iterm [concat $leaves $far_leaves] {
  dict set ::leaf_pins [$iterm getInst] [sink_pins [$iterm getInst]]
}
set branch_pins {}
foreach iterm [concat $branches $far_leaves] {
  set inst [$iterm getInst]
  if {[string match clock_far_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  dict set branch_pins $inst [sink_pins $inst]
}
set tap_pins {}
foreach iterm $taps {
  dict set tap_pins [$iterm getInst] [sink_pins [$iterm getInst]]
}
set root_pins {}
foreach iterm $root_drivers {
  dict set root_pins [$iterm getInst] [sink_pins [$iterm getInst]]
}
set quarter_pins {}
foreach iterm $quarter_inputs {
  dict set quarter_pins [$iterm getInst] [sink_pins [$iterm getInst]]
}

# The slew guard is the slow corner's edge that stays under 150 ps at the typical corner, and the
# goal leaves room for the spread that legalizing and routing add.
set ::slew_guard 0.21
set goal 0.40
set held {}
estimate_parasitics -placement
lassign [window $::leaf_pins] earliest latest
puts [format "Clock balance: built, sinks %.3f to %.3f ns" $earliest $latest]

# roots, quarters, taps and branches
# Two rounds a level, top down. A buffer whose earliest sink lies more than the goal ahead of the
# latest steps to a smaller cell, while its own latest sink is 0.1 ns clear of the latest.
foreach {level pins_of} [list roots $root_pins quarters $quarter_pins taps $tap_pins branches $branch_pins] {
  for {set round 0} {$round < 2} {incr round} {
    set slowed {}
    dict for {inst pins} $pins_of {
      set times [arrivals $pins]
      if {![dict exists $held $inst] && [lindex $times 0] < $latest - $goal
          && [lindex $times end] < $latest - 0.1 && [step $inst 1]} {
        lappend slowed $inst
      }
    }
    set taken [take_back $slowed $pins_of $latest held]
    lassign [window $::leaf_pins] earliest latest
    puts [format "Clock balance: %s round %d, %d slowed, %d taken back, sinks %.3f to %.3f ns" \
            $level $round [llength $slowed] $taken $earliest $latest]
  }
}

# leaves
# Each round times every leaf. A leaf with the latest sinks steps to a stronger cell, and one whose
# earliest sink lies more than the goal ahead of the latest steps to a weaker one.
set ceiling $latest
for {set round 0} {$round < 5} {incr round} {
  set slowed {}
  set swaps 0
  dict for {inst pins} $::leaf_pins {
    if {[dict exists $held $inst]} {
      continue
    }
    set times [arrivals $pins]
    if {[lindex $times end] > $latest - 0.02} {
      incr swaps [step $inst -1]
    } elseif {[lindex $times 0] < $latest - $goal && [step $inst 1]} {
      lappend slowed $inst
      incr swaps
    }
  }
  set taken [take_back $slowed $::leaf_pins $ceiling held]
  lassign [window $::leaf_pins] earliest latest
  set ceiling [expr {min($ceiling, $latest)}]
  puts [format "Clock balance: leaf round %d, %d swaps, %d taken back, sinks %.3f to %.3f ns" \
          $round $swaps $taken $earliest $latest]
  if {$swaps == 0} {
    break
  }
}
unset_propagated_clock [get_clocks clk]

# tree builder
# Every level is built here, so the tree builder is handed the far SRAM leaves only.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
global_connect
