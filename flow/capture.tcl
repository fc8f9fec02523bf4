# Capture flops by their SRAMs

source [file join [file dirname [info script]] macros.tcl]

# Read data leaves an SRAM half a cycle late and is captured by flops in its wrapper. Left free, the
# timing-driven placer drags them toward their consumers and the half-cycle path breaks. Each SRAM's
# capture flops are therefore set at the edge of the band: across the read pins where they face the
# band, and at the mouth of the nearer channel where they sit on the far edge. They stay fixed
# through global placement, and the legalizer takes them over after it. (Placer regions were
# tried first; with the rows cut around the SRAMs the placer counts the whole core's blockages
# against each region and diverges.)
proc place_captures {flops fence_x0 fence_y0 fence_x1 fence_y1 from_top} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [microns $fence_y0] && [$box yMax] <= [microns $fence_y1]
        && [$box xMin] <= [microns $fence_x0] && [$box xMax] >= [microns $fence_x1]} {
      lappend rows [list [$box yMin] [$row getOrient] [$row getSpacing] [$box xMin]]
    }
  }
  set order [expr {$from_top ? "-decreasing" : "-increasing"}]
  set rows [lsort -integer -index 0 $order $rows]
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > [microns $fence_x0] && [$box xMin] < [microns $fence_x1]
        && [$box yMax] > [microns $fence_y0] && [$box yMin] < [microns $fence_y1]} {
      lappend fixed [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set placed 0
  foreach row $rows {
    lassign $row y orient site row_x0
    set taps {}
    foreach cell $fixed {
      if {[lindex $cell 0] == $y} {
        lappend taps [lrange $cell 1 2]
      }
    }
    set x [expr {$row_x0 + int(ceil(double([microns $fence_x0] - $row_x0) / $site)) * $site}]
    while {$placed < [llength $flops]} {
      set flop [lindex $flops $placed]
      set width [[$flop getMaster] getWidth]
      foreach tap $taps {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $x + $width > $tap_x0} {
          set x [expr {$row_x0 + int(ceil(double($tap_x1 - $row_x0) / $site)) * $site}]
        }
      }
      if {$x + $width > [microns $fence_x1]} {
        break
      }
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      set x [expr {$x + $width + $site}]
      incr placed
    }
  }
  return $placed
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set north {}
foreach index {0 1 2 3 4} {
  lappend north [find_macro u_row_sram_$index]
}
set south {}
foreach wrapper {u_hist_sram_0 u_surv_sram u_row_sram_5 u_hist_sram_1} {
  lappend south [find_macro $wrapper]
}
set halo [macro_halo [lindex $north 0]]

set fence_depth 30.0
set fence_reach 40.0
foreach inst [concat $north $south] {
  set flops {}
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
        set pin [$iterm getBBox]
        lappend pin_x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
        lappend pin_y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
      }
    }
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} {
    continue
  }

  lassign [box_microns $inst] x0 y0 x1 y1
  set in_north [expr {$inst in $north}]
  if {$in_north} {
    set fence_y0 [expr {$y0 - $halo - $fence_depth}]
    set fence_y1 [expr {$y0 - $halo}]
    set facing [expr {[tcl::mathfunc::max {*}$pin_y] < ($y0 + $y1) / 2}]
  } else {
    set fence_y0 [expr {$y1 + $halo}]
    set fence_y1 [expr {$y1 + $halo + $fence_depth}]
    set facing [expr {[tcl::mathfunc::min {*}$pin_y] > ($y0 + $y1) / 2}]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  if {$facing} {
    set fence_x0 [expr {[tcl::mathfunc::min {*}$pin_x] - 10}]
    set fence_x1 [expr {[tcl::mathfunc::max {*}$pin_x] + 10}]
  } elseif {$centre_x < ($x0 + $x1) / 2} {
    set fence_x0 [expr {max($core_x0, $x0 - $halo - $fence_reach)}]
    set fence_x1 [expr {$x0 - $halo + 20}]
  } else {
    set fence_x0 [expr {$x1 + $halo - 20}]
    set fence_x1 [expr {min($core_x1, $x1 + $halo + $fence_reach)}]
  }

  set placed [place_captures $flops $fence_x0 $fence_y0 $fence_x1 $fence_y1 $in_north]
  if {$placed < [llength $flops]} {
    utl::error FLW 914 "[$inst getName]: only $placed of [llength $flops] capture flops fit by the SRAM"
  }
  puts [format "Capture %-24s %2d flops in (%.1f, %.1f) (%.1f, %.1f)" [$inst getName] $placed \
    $fence_x0 $fence_y0 $fence_x1 $fence_y1]
}
