# Power grid: met1 rails, met4 straps in the core, met5 straps over everything

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The core's met4 straps stop at the macro halos. The met5 straps run on over each SRAM and drop
# onto its met4 supply pins (vccd1, vssd1) along its west and east edges.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {met4 met5}
