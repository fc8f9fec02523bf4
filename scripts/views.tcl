# Hand-off views of one level of the routed block (run by scripts/views.sh)

# Each corner's SPEF and Liberty are written in a session of their own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top.

set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {VIEWS_LEVEL VIEWS_ODB VIEWS_DIR VIEWS_MODES MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set level $::env(VIEWS_LEVEL)
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
set modes $::env(VIEWS_MODES)
if {![file exists $odb]} {
  fail "no database $odb"
}
if {[llength $modes] % 2} {
  fail "VIEWS_MODES must pair each mode with its SDC"
}
foreach {mode sdc} $modes {
  if {![file exists $sdc]} {
    fail "no SDC $sdc for mode $mode"
  }
}
file mkdir $out

# one session per corner
if {![info exists ::env(VIEWS_CORNER)]} {
  if {[info exists ::env(VIEWS_GDS)] && $::env(VIEWS_GDS) ne ""} {
    set gds $::env(VIEWS_GDS)
  } else {
    set gds [file rootname $odb].gds
  }
  if {![file exists $gds]} {
    fail "no GDS $gds"
  }

  foreach {corner rc} $corners {
    set ::env(VIEWS_CORNER) $corner
    set ::env(VIEWS_RC) $rc
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]} {
      puts $output
      fail "the $corner session stopped"
    }
    if {![regexp -line "^DONE $corner\$" $output]} {
      puts $output
      fail "the $corner session wrote no views"
    }
  }

  # database, netlist, abstract and layout
  read_db $odb
  file copy -force $odb $out/$level.odb
  write_verilog $out/$level.v
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  file copy -force $gds $out/$level.gds

  # constraints by mode
  foreach {mode sdc} $modes {
    file copy -force $sdc $out/${level}_$mode.sdc
    lappend expected ${level}_$mode.sdc
  }

  foreach {corner rc} $corners {
    lappend expected ${level}_$corner.lib ${level}_$corner.spef
  }
  lappend expected $level.odb $level.v $level.lef $level.gds
  foreach file $expected {
    if {![file exists $out/$file] || [file size $out/$file] == 0} {
      fail "$out/$file is missing or empty"
    }
    puts "VIEW $out/$file"
  }
  puts "PASS: views of $level in $out"
  exit 0
}

# one corner
set corner $::env(VIEWS_CORNER)
read_db $odb
read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# The Liberty is written from the first mode's SDC without its port drivers. A driving cell on the
# clock port would be counted into every arc of the model, and the top gives its own drivers.
set sdc [open [lindex $modes 1]]
set text [read $sdc]
close $sdc
set stripped [file join $out ${level}_${corner}_no_drivers.sdc]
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
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# timing model
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "DONE $corner"
