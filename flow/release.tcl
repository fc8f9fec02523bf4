# Hand-over from global placement

# The capture flops that the floorplan set by their SRAMs go to the legalizer like any other flop.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Buffers added since the grid was built get their supply pins.
global_connect
