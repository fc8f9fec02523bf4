# Hand-off views of the routed block
#
#   VIEWS_ODB=DB.odb VIEWS_DIR=DIR MACRO_LIBS="A.lib B.lib" openroad -no_init -no_splash -exit scripts/views.tcl
#
# Each corner's SPEF and Liberty are written in a session of their own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top.

set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_DIR MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
if {![file exists $odb]} {
  fail "no database $odb"
}
file mkdir $out

# one session per corner
if {![info exists ::env(VIEWS_CORNER)]} {
  foreach {corner rc} $corners {
    set ::env(VIEWS_CORNER) $corner
    set ::env(VIEWS_RC) $rc
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]} {
      puts $output
      fail "the $corner session stopped"
    }
    if {![regexp -line {^DONE } $output]} {
      puts $output
      fail "the $corner session wrote no views"
    }
  }

  # netlist, abstract, layout and constraints
  read_db $odb
  write_verilog $out/camaqua_irr.v
  write_abstract_lef -bloat_occupied_layers $out/camaqua_irr.lef
  file copy -force [file rootname $odb].gds $out/camaqua_irr.gds
  file copy -force constraints/func.sdc $out/camaqua_irr_func.sdc
  file copy -force constraints/shift.sdc $out/camaqua_irr_shift.sdc

  foreach {corner rc} $corners {
    lappend expected camaqua_irr_$corner.lib camaqua_irr_$corner.spef
  }
  lappend expected camaqua_irr.v camaqua_irr.lef camaqua_irr.gds camaqua_irr_func.sdc camaqua_irr_shift.sdc
  foreach file $expected {
    if {![file exists $out/$file] || [file size $out/$file] == 0} {
      fail "$out/$file is missing or empty"
    }
    puts "VIEW $out/$file"
  }
  puts "PASS: hand-off views in $out"
  exit 0
}

# one corner
set corner $::env(VIEWS_CORNER)
read_db $odb
read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# The views are written without the port drivers of the SDC. A driving cell on the clock port would
# be counted into every arc of the model, and the top gives its own drivers.
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
set stripped [file join $out func_no_drivers.sdc]
set copy [open $stripped w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules.$::env(VIEWS_RC).calibre
write_spef $out/camaqua_irr_$corner.spef
read_spef $out/camaqua_irr_$corner.spef

# timing model
write_timing_model -library_name camaqua_irr_$corner $out/camaqua_irr_$corner.lib
puts "DONE $corner"
