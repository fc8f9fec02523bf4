# Pin regions by edge, found from the placed SRAMs

source [file join [file dirname [info script]] macros.tcl]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 920 "No port matches $patterns"
  }
  return $names
}

set halo [macro_halo [find_macro u_surv_sram]]

# The candidate and point streams enter the band between the macro rows.
set band_y0 [expr {[lindex [box_microns [find_macro u_surv_sram]] 3] + $halo}]
set band_y1 [expr {[lindex [box_microns [find_macro u_row_sram_0]] 1] - $halo}]
set band [format "%.2f-%.2f" $band_y0 $band_y1]
set_io_pin_constraint -pin_names [port_names {cand_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {point_*}] -region right:$band

# The clocks and resets sit at the middle of the south pin gap, the register file, interrupt and
# test ports around them.
set gap_x0 [expr {[lindex [box_microns [find_macro u_surv_sram]] 2] + $halo}]
set gap_x1 [expr {[lindex [box_microns [find_macro u_row_sram_5]] 0] - $halo}]
set centre [expr {($gap_x0 + $gap_x1) / 2}]
set_io_pin_constraint -pin_names [port_names {clk ctrl_clk rst_n ctrl_rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - 10}] [expr {$centre + 10}]]
set_io_pin_constraint -pin_names [port_names {s_axi_* irq test_mode scan_en scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" $gap_x0 $gap_x1]
