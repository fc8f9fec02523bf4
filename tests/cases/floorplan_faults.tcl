# Damages a copy of the placed database in five ways that the floorplan check must catch

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# overlap: one row SRAM slides onto its east neighbour
set moved [$block findInst u_row_sram_1/u_macro]
set neighbour [$block findInst u_row_sram_2/u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$neighbour getBBox] xMin] - 100000}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM

# orientation: the survivor SRAM turns port 0 away from the band
set turned [$block findInst u_surv_sram/u_macro]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM

# grid: a row SRAM lands 3 nm off the 5 nm manufacturing grid
set shifted [$block findInst u_row_sram_4/u_macro]
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {[[$shifted getBBox] xMin] + 3}] [[$shifted getBBox] yMin]
$shifted setPlacementStatus FIRM

# pin side: point_valid moves to the west edge
set pin [lindex [[$block findBTerm point_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 $y0 $width $y1

# supply: a history SRAM loses its ground
[[$block findInst u_hist_sram_1/u_macro] findITerm vssd1] disconnect

write_db $::env(DAMAGED_ODB)
