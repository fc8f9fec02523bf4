# Bad input for scripts/hold_buffers.tcl: plants hold buffers in a copy of a repaired database until
# they take 9% of the standard-cell area

read_db $::env(REPAIRED_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# areas as the check counts them
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {__(fill|decap|tap)} [$cell getName]]} {
    continue
  }
  set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

# unplaced and unconnected, since only their area counts
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil((0.09 * $cell_area - $hold_area) / (0.91 * $buffer_area)))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
puts "planted $count hold buffers"
write_db $::env(DAMAGED_ODB)
