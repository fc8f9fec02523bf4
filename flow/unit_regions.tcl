# Unit placement along the data flow, before global placement

source [file join [file dirname [info script]] macros.tcl]

# Left alone, the placer packs the logic into one blob west of the middle, because the band has three
# times the room the cells need and the shared SRAM address nets pull nowhere. We fix a sample of
# flops of some units around their planned centres as seeds, and the rest gathers around them. The
# seeds are set before the first global placement, so that the scan chains are stitched on a placement
# that already follows them, and they stay fixed through the second. Only flops are seeded, because
# flow/release.tcl hands sequential cells alone back to the legalizer after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set halo [macro_halo [find_macro u_surv_sram]]
set band_y0 [expr {[lindex [box_microns [find_macro u_surv_sram]] 3] + $halo}]
set band_height [expr {[lindex [box_microns [find_macro u_row_sram_0]] 1] - $halo - $band_y0}]

proc unit_flops {unit} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $unit/* [$inst getName]] && [$master isSequential]
        && ![string match *dlclkp* [$master getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend flops $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

# Every stride-th flop in name order is fixed, so that each register of the unit is sampled. The
# sample is packed at the placement density around the unit's planned centre, so that the logic
# it pulls in stays close to it once the flops are released.
proc anchor_unit {unit x y stride density} {
  set flops [unit_flops $unit]
  if {![llength $flops]} {
    utl::error FLW 930 "No flops under $unit"
  }
  set anchors {}
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < [llength $flops]} {incr i $stride} {
    set inst [lindex $flops $i]
    lappend anchors $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set side [expr {sqrt($area / $density)}]
  set columns [expr {int(ceil(sqrt([llength $anchors])))}]
  set pitch [expr {$side / $columns}]
  set index 0
  foreach inst $anchors {
    set anchor_x [expr {$x - $side / 2 + ($index % $columns + 0.5) * $pitch}]
    set anchor_y [expr {$y - $side / 2 + ($index / $columns + 0.5) * $pitch}]
    $inst setLocation [microns $anchor_x] [microns $anchor_y]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Unit %-20s %4d of %5d flops fixed in %.0f um around (%.0f, %.0f)" \
    $unit [llength $anchors] [llength $flops] $side $x $y]
}

# planned centres
# Fractions of the core width (x) and of the band height (y) between the SRAM rows. Only the units
# that own the fixed terminals are seeded: ingress by the candidate pins, the register file above the
# south pin gap, traceback east of the centre and egress by the point pins. Seeding all twelve units
# stretched the buses between the scorers, the branch metric and the trellis, and a trellis seed above
# the survivor SRAM drew the branch metric west past the scorers.
set stride 4
set plan {
  u_ingress   0.03 0.50
  u_registers 0.50 0.12
  u_traceback 0.62 0.50
  u_egress    0.94 0.50
}
foreach {unit x y} $plan {
  anchor_unit $unit [expr {$core_x0 + $x * $core_width}] [expr {$band_y0 + $y * $band_height}] \
    $stride $::env(PLACE_DENSITY)
}
