# Changes the power grid of a copy of a routed database in two ways that the grid check must catch

read_db $::env(START_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a VDD strap on met4 loses its first segment
set net [$block findNet VDD]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
      set removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      break
    }
  }
  if {[info exists removed]} {
    break
  }
}
puts "removed VDD met4 [join $removed { }]"

# a VSS stripe on met5 is added at the die's lower left corner
set wire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $wire [$tech findLayer met5] 10000 10000 20000 11600 STRIPE
write_db $::env(DAMAGED_ODB)
