==========================
p1, p2: placement at 46%
==========================

Both runs place the same netlist on the floorplan that ``flow/floorplan.tcl`` computes: core 2,733.8 x 1,822.4 um at
46.01% starting utilization and an aspect of 1.5001, the five row SRAMs along the north edge, and history,
survivor, pin gap, row SRAM and history along the south edge.

.. image:: p2_placement.png

p1
==

The first legal placement missed setup by 1.60 ns at the slow corner. Every failing path was an SRAM read. From
``3_detailed_place.rpt``::

    Startpoint: u_row_sram_4/u_macro (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_row_sram_4/read_data[6]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
      0.48    6.48 v u_row_sram_4/u_macro/dout1[6] (sky130_sram_1kbyte_1rw1r_8x1024_8)
      0.24    6.72 v u_row_sram_4/wire6758/X (sky130_fd_sc_hd__buf_4)
      ...     (25 more buffers)
     12.69   data arrival time
     -1.60   slack (VIOLATED)

The read data leaves the macro after the falling edge, so the capture flop has half a cycle. The timing-driven placer
had pulled the capture flops toward their consumers, up to 2.5 mm from the macro, and the route back was a chain of
26 buffers. A placer region per SRAM diverged (GPL-0304), because the rows are cut around the macros and each region
is charged with the whole core's blockages.

p2
==

``flow/capture.tcl`` now places each SRAM's capture flops at the edge of the band, across the read pins where they
face the band and at the mouth of the nearer channel for the far port, and holds them fixed through global placement.
The legalizer takes them over afterwards, and the floorplan check holds them within 100 um of their macro. Routability
mode was also turned off, because it inflated the cells by half and stopped at 20% overflow, while a global route of
the placement made without it used 15.6% of met1 to met4 with no overflow.

Worst setup paths by group (``scripts/path_groups.tcl`` on ``3_place.odb``, func mode, ss_100C_1v60, estimated
parasitics, ideal clocks)::

    trellis loop       u_trellis/metric[1][11]$_DFF_P_/D                         slack 2.02
    neighbor compare   u_neighbor_scorer/column_distance_q[1][6]$_DFF_P_/D      slack 1.12
    SRAM read capture  u_row_sram_2/read_data[7]$_DFFE_PP_/D                     slack 2.99
    SRAM inputs        u_row_sram_0/u_macro/csb1                                 slack 3.66
    input ports        u_egress/point_valid$_DFF_PN0_/D                          slack 1.66
    output ports       point_data[21]                                            slack 0.86
    control domain     u_registers/g_counter[2].value[25]$_SDFF_PP0_/D           slack 4.03
    worst slack max 0.86
    tns max 0.00

========================== ========== ==========
Figure                     p1         p2
========================== ========== ==========
Worst setup slack (ns)     -1.60      +0.86
Worst hold slack (ns)      --         +0.05
Placed cells (no taps)     --         54,099
Taps                       --         34,979
Standard-cell area (um2)   --         313,174
Utilization after place    --         47.15%
Placement overflow         --         0.0996
========================== ========== ==========

Nine SRAM output pins still exceed their Liberty capacitance limit after placement (for example ``dout1[0]`` of
``u_row_sram_5`` at 0.05 pF against 0.0276 pF). Repair after the clock tree and at routing must take them.
