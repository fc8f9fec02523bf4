# Layers of the clock trunk after global route

# Trunk nets are meant to run on met3 and met4. The report lists every net of the trunk with more than
# 50 um of global-route guide on met1 or met2 (guide boxes longer than 20 um, so pin access is left
# out), and warns once if there is any. Run r5's root nets had 0.9 to 1.5 mm there after antenna
# repair.
proc report_trunk_layers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clock_(root|quarter|tap|far)|control_(root|delay|spread|tap_\d+$))} \
                                   [[$driver getInst] getName]]} {
      continue
    }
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
