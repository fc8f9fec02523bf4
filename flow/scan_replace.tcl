# Scan flops

# flow/floorplan.tcl replaced every flop by its scan twin before it sized the outline. Here each scan
# enable joins scan_en; scan_replace again finds nothing left to replace. The chains are stitched by
# location once the cells have been placed.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "Scan: $scan_flops flops replaced, enables on scan_en"
