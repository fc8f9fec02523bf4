# Macro lookup shared by the floorplan hooks

proc find_macro {wrapper} {
  set block [ord::get_db_block]
  foreach name [list "$wrapper/u_macro" "$wrapper.u_macro"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 910 "No SRAM macro under $wrapper"
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macro_halo {inst} {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    utl::error FLW 913 "[$inst getName] has no halo"
  }
  return [expr {double([$halo xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
