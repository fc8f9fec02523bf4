# Core outline from the synthesized area

# Utilization is counted as initialize_floorplan -utilization counts it: every instance, macros
# included, over the core area, on the scan-mapped netlist. Every flop therefore becomes its scan
# twin here, before the outline is sized; flow/scan_replace.tcl connects the scan enables after the
# floorplan, and the chains are stitched by location once the cells have been placed.
scan_replace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$scan_flops == 0} {
  utl::error FLW 913 "No scan flop after scan_replace: the outline would be sized on the netlist before scan"
}
puts "Floorplan: $scan_flops scan flops in the netlist that sizes the outline"

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {$instance_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# Rows and sites set the grid, so the height is a whole number of rows and the width a whole
# number of sites, both rounded to the nearest.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_height * $aspect / $site_width)}]
set core_width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

puts [format "Floorplan: instances %.0f um2, core %.1f x %.1f um, utilization %.2f%%, aspect %.4f" \
  $instance_area $core_width $core_height [expr {100.0 * $instance_area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
