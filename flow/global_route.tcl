# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# layer adjustments
# With one adjustment of 0.2 on every layer, global route put 45% of the wire on met1, and the first
# three detailed-routing passes each took 13 minutes over 40,000 met1 shorts (run r1). Taking more
# of met1 and met2 out of the global router's count moves the demand up to met3 and met4, which
# have room (15% and 6% used). At R = 1 with 0.2 and 0.15 on met3 and met4, the dense trellis
# overflowed by 160, 115 of it on met3, while met3 and met4 were 24% and 16% used over the block,
# so both now keep only 0.05 back.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# antennas
# Antenna repair waits for detailed routing, where a diode is joined to its net without routing the
# net again. At global route the repair routes a net anew after adding a diode, and that route takes
# any layer: in run r5 and trial t8 a clock root net came back with 1.3 to 1.5 mm on met1 and met2.
# On t8's tree, leaving it out brought the spread of the clock pins' arrivals at the global-route
# estimate from 2.77-3.96 ns to 2.78-3.57 ns at ss (trial t10). The flow's own round (the stock
# global route script) is skipped here, and flow/antennas.tcl only reports.
set ::env(SKIP_ANTENNA_REPAIR) 1

# repair moves
# The stage legalizes the repair's buffers twice, and each time the longest moves are listed.
source [file join [file dirname [info script]] displacement.tcl]
if {[info commands ::legalize_cells] eq ""} {
  rename ::detailed_placement ::legalize_cells
  proc ::detailed_placement {args} {
    mark_locations
    set result [legalize_cells {*}$args]
    report_displacement "global-route repair" 10.0
    return $result
  }
}
