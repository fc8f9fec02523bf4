# Area of the hold-repair buffers as a share of the standard-cell area
#
#   HOLD_ODB=DB.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

set limit_percent 8.0

# repair_timing -hold names every buffer it inserts hold<N>, inside the module of its load
# (u_ingress/hold12), and resizing keeps the name.
set pattern {(^|/)hold[0-9]+$}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} {
  fail "no database: set HOLD_ODB"
}
if {[catch {read_db $::env(HOLD_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  fail "$::env(HOLD_ODB) holds no design: $message"
}
set block [ord::get_db_block]

# Fill, decap and taps are not logic, and the macros are not standard cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {__(fill|decap|tap)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}

if {$cell_area <= 0} {
  fail "no standard cells in $::env(HOLD_ODB)"
}

# A database without a single hold buffer has not been through hold repair.
if {$hold_count == 0} {
  fail "no instance named like $pattern in $::env(HOLD_ODB): not hold-repaired, or its buffers are named otherwise"
}

set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffer_count %d" $hold_count]
puts [format "FIGURE hold_buffer_area_um2 %.1f" [expr {$hold_area / $units}]]
puts [format "FIGURE standard_cell_area_um2 %.1f" [expr {$cell_area / $units}]]
puts [format "FIGURE hold_buffer_percent %.2f" $share]
dict for {name count} $masters {
  puts "NOTE $count x $name"
}
if {$share >= $limit_percent} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, the limit is under %.0f%%" $share $limit_percent]
}
puts [format "PASS: hold buffers take %.2f%% of the standard-cell area" $share]
