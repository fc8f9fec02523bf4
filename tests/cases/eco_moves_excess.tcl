# Changes a copy of a routed database past the ECO's limits in three ways that the move check must catch

read_db $::env(START_ODB)
set block [ord::get_db_block]

# standard cells as the check counts them
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# 4.5% of them shift by one site, and the first also by 12 um
set count [expr {int(ceil(0.045 * [llength $cells]))}]
foreach inst [lrange $cells 0 [expr {$count - 1}]] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 460}] $y
}
set far [lindex $cells 0]
lassign [$far getLocation] x y
$far setLocation [expr {$x + 12000}] $y
puts "moved $count of [llength $cells] cells, [$far getName] by 12.46 um"

# an SRAM moves by one manufacturing grid step
set macro [$block findInst u_row_sram_4/u_macro]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 5}] $y
$macro setPlacementStatus FIRM
write_db $::env(DAMAGED_ODB)
