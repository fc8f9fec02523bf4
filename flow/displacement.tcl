# Legalization moves

proc mark_locations {} {
  set ::marked_locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::marked_locations [$inst getName] [$inst getLocation]
  }
}

# Repair places each buffer where its net needs it, so a long move undoes the repair. The moves
# since mark_locations are listed, longest first, with a warning over the limit.
proc report_displacement {stage limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  dict for {name location} $::marked_locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 0} {
      lappend moves [list $distance $name [[$inst getMaster] getName]]
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set longest [expr {[llength $moves] ? [lindex $moves 0 0] : 0.0}]
  puts [format "Displacement after %s: %d cells moved, longest %.1f um" $stage [llength $moves] $longest]
  foreach move [lrange $moves 0 9] {
    puts [format "  %8.1f um  %s (%s)" {*}$move]
  }
  if {$longest > $limit} {
    utl::warn FLW 920 [format "%s moved a cell %.1f um, over %.1f um" $stage $longest $limit]
  }
  return $longest
}
