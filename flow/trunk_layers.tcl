# Layers of the clock trunk after global route, and the trunk's guides lifted to the clock layers

# Trunk nets are meant to run on met3 and met4. The report lists every net of the trunk with more than
# 50 um of global-route guide on met1 or met2 (guide boxes longer than 20 um, so pin access is left
# out), and warns once if there is any. Run r5's root nets had 0.9 to 1.5 mm there after antenna
# repair.
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clock_(root|quarter|tap|far)|control_(root|delay|spread|tap_\d+$))} \
                                   [[$driver getInst] getName]]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc report_trunk_layers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  set nets 0
  foreach net [trunk_nets] {
    incr nets
    set length [dict create met1 0 met2 0 met3 0 met4 0]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set span [expr {double(max([$box dx], [$box dy])) / $dbu}]
      set layer [[$guide getLayer] getName]
      if {$span > 20 && [dict exists $length $layer]} {
        dict incr length $layer [expr {round($span)}]
      }
    }
    set lower [expr {[dict get $length met1] + [dict get $length met2]}]
    if {$lower > 50} {
      puts [format "Trunk layers (%s): %-44s met1 %5d met2 %5d met3 %5d met4 %5d um" $stage [$net getName] \
              {*}[dict values $length]]
      lappend low [$net getName]
    }
  }
  puts "Trunk layers ($stage): $nets trunk nets, [llength $low] with more than 50 um of met1 or met2"
  if {[llength $low]} {
    utl::warn FLW 922 "$stage: [llength $low] clock trunk nets run partly on met1 or met2, such as [lrange $low 0 4]"
  }
}

# Trunk guides lifted to the clock layers
# The first global route puts stretches of the trunk nets on met1 and met2 although the clock layers
# are met3-met4 (runs c6, c7): in trial t15 (run c9) the west root net's guides had an 83 um met2 run in the
# middle of the trunk at the band's south edge and a 228 um met2 run to its farthest load, and at
# sign-off such stretches made the root nets' edge 1.066 ns at ss (run e3). Each wire guide of a
# trunk net on met1 or met2 longer than two global-route cells is moved up by two layers to the layer
# of the same direction (met1 to met3, met2 to met4), and each end cell of the moved guide gets the
# via guides from met1 to met4, so that the guides stay joined to what they met before. The detailed
# router then routes the trunk inside guides on met3 and met4 only, apart from the pin cells.
proc lift_trunk_guides {} {
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach name {met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  lassign $layers met1 met2 met3 met4
  set lift [dict create met1 $met3 met2 $met4]
  set moved 0
  set length 0
  set nets 0
  foreach net [trunk_nets] {
    set changes {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      if {![dict exists $lift $name] || [[$guide getViaLayer] getName] ne $name} {
        continue
      }
      set box [$guide getBox]
      set cell [expr {min([$box dx], [$box dy])}]
      if {max([$box dx], [$box dy]) <= 2 * $cell} {
        continue
      }
      lappend changes [list $guide $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell]
    }
    if {[llength $changes] == 0} {
      continue
    }
    incr nets
    foreach change $changes {
      lassign $change guide name x0 y0 x1 y1 cell
      odb::dbGuide_destroy $guide
      set up [dict get $lift $name]
      odb::dbGuide_create $net $up $up [odb::new_Rect $x0 $y0 $x1 $y1] 0
      if {$x1 - $x0 > $y1 - $y0} {
        set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
      }
      foreach end $ends {
        foreach {lower upper} [list $met1 $met2 $met2 $met3 $met3 $met4] {
          odb::dbGuide_create $net $lower $upper [odb::new_Rect {*}$end] 0
        }
      }
      incr moved
      incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Trunk guides: %d guides of %d trunk nets lifted from met1/met2 to met3/met4, %.0f um" \
          $moved $nets [expr {double($length) / $dbu}]]
}
