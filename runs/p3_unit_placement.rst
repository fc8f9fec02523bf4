===============================
p3: unit placement by data flow
===============================

The units of ``camaqua_irr`` are meant to lie along the band between the SRAM rows in the order of the data flow:
ingress and window at the west end by the candidate pins, the scorers and the history reader west of the centre,
the trellis above the survivor SRAM, traceback east of the centre, egress at the point pins on the east edge, and the
register file by the south pin gap. The routed layouts r1 and r2 did not look like that. Their logic filled the west
and middle of the band and left the east third empty, although the point pins, ``u_row_sram_3``, ``u_row_sram_4``
and ``u_hist_sram_1`` sit there.

``scripts/unit_picture.py`` draws a placed database with every standard cell coloured by the top-level instance
that its name starts with, and prints each unit's cell count, area and area-weighted centroid. The upper picture is
the placed r2 database (R = 2), the lower one the global placement recommended below (R = 1).

.. image:: p3_units.png

Units
=====

Centroids in um, core 2,725.5 x 1,817.0 um at R = 1 and 2,733.8 x 1,822.4 um at R = 2. The R = 2 figures are from
``3_place.odb`` of r2, the R = 1 figures from global placement (``3_3_place_gp.odb``) of the flow as it stands and of
the recommended guidance.

====================== ======= ========== ============ ============ =============
Unit                   Cells   Area (um2) r2 (x, y)    R = 1 (x, y) Guided (x, y)
====================== ======= ========== ============ ============ =============
``u_ingress``          1,039   10,697     514, 1010    560, 1033    182, 925
``u_window``           467     11,212     721, 1102    686, 1152    615, 938
``u_band_scorer``      3,976   21,438     837, 764     802, 829     1014, 720
``u_neighbor_scorer``  16,455  74,480     927, 1156    836, 1170    840, 1008
``u_history``          1,151   8,673      1086, 564    1377, 537    1019, 568
``u_mirror_predictor`` 3,704   19,686     1091, 799    1207, 957    990, 742
``u_branch_metric``    12,763  77,503     1155, 906    1005, 955    1122, 868
``u_registers``        2,965   25,114     1259, 550    1111, 586    1358, 568
``u_traceback``        446     4,777      1384, 678    1293, 709    1576, 883
``u_trellis``          7,901   39,721     1535, 743    1345, 776    1582, 744
``u_egress``           1,373   18,874     1672, 589    1524, 596    2517, 886
All cells              54,486  338,800    1130         1077         1206
====================== ======= ========== ============ ============ =============

Cells and area are those of r2, and the last row gives the centroid x of all standard cells. At R = 1 the neighbor
scorer has 8,001 cells and the design 46,663 in global placement. The SRAM wrappers' capture flops, the shadow
registers and the port buffers make up the rest. In r2, 29.5% of the standard-cell area lies in the west third of
the core, 69.2% in the middle third and 1.3% in the east third.

Cause
=====

Global placement runs at ``PLACE_DENSITY`` 0.50, while the cells need only 0.17 of the free area (GPL-1004, minimum
feasible density). The placer therefore stops spreading once the logic fills about a third of the band, and
wirelength alone decides where that third lies. Three things put it west of the middle.

* Most of the logic has no fixed terminal. Of the nets from movable cells to ports, SRAM pins and the fixed capture
  flops in ``3_2_place_iop.odb`` (R = 1), 189 end in the west third (113 candidate ports), 196 in the middle (117
  register-file, test and clock ports), 103 in the east third (34 point ports) and 59 span more than a third of the
  core. The scorers, the branch metric and the trellis, two thirds of the area, have 19 such nets between them,
  so they hang on ingress and window, which 123 nets tie to the west edge.
* The 56 shared SRAM address and control nets run across a whole SRAM row. A driver anywhere inside that span does
  not change their half-perimeter, so they pull no unit east or west.
* The east terminals belong to small units. Egress has 34 point ports on one side and 83 nets to traceback on the
  other, so it settles next to traceback. The timing-driven weights did not move it either, although the worst
  path of the placement runs from the egress read pointer through its 16-entry read mux to the point ports (slack
  +0.22 ns at R = 1).

Lowering the density spreads the blob, but evenly about the same centre (trial d30 below), not in the order of the
data flow. The pin placement follows the cells (``place_pins`` within the edge regions of ``flow/pins.tcl``), so the
point pins end at the height of egress and change nothing here.

Trials
======

Every trial is a global placement of the R = 1 netlist (do-3_3_place_gp, or do-3_1 to 3_3 where a hook acts before
the first placement) in ``build/place_trial`` with ``NUM_CORES`` 2 or 4 and the flow's settings otherwise. The
figures come from ``estimate_parasitics -placement`` at ss_100C_1v60 in the func mode with ideal clocks. HPWL
leaves out the clock nets. Scan is the Manhattan length of the scan hops (driver to ``SCD``). Slew counts the
``report_check_types -max_slew`` violators, SRAM pins and cell pins. East is the share of standard-cell area in the
east third of the core.

Global placement knows regions only as fences, which the detailed placer then keeps for the rest of the flow, and
per-SRAM regions already diverged in p1. We therefore guide the placer through seeds. ``flow/unit_regions.tcl``
fixes every fourth flop of a unit, in name order, in a square packed at the placement density around the unit's
planned centre. The rest of the unit gathers around the seed, and ``flow/release.tcl`` returns the seed flops to the
legalizer after global placement with the capture flops.

========== ============================================ ====== ======== ======== ====== ====== ===== =========
Trial      Guidance                                     HPWL   SRAM     Port     Scan   WNS    East  Slew
                                                        (m)    nets (m) nets (m) (m)    (ns)         violators
========== ============================================ ====== ======== ======== ====== ====== ===== =========
base       flow as it stands                            1.818  0.161    0.095    0.118  +0.221 1.0%  104 + 0
d30        ``PLACE_DENSITY`` 0.30                       2.065  0.196    0.056    0.148  -0.989 8.1%  89 + 94
anchor4    all 12 units, seed flops spread over planned 2.364  0.170    0.060    0.350  +0.366 8.1%  106 + 14
           rectangles, before 3_3
seed4      all 12 units, compact seeds, before 3_3      2.296  0.173    0.058    0.307  -0.084 8.1%  107 + 34
full_io    all 12 units, compact seeds, before 3_1      2.012  0.165    0.040    0.099  +0.377 7.4%  105 + 16
light_io   ingress, registers, traceback, egress,       1.803  0.158    0.043    0.095  +0.646 8.4%  92 + 4
           before 3_1
light3_io  as light_io, every third flop                1.838  0.161    0.044    0.093  +0.518 8.5%  87 + 4
trellis_io as light_io, and a trellis seed above the    1.841  0.151    0.038    0.095  +0.370 7.5%  90 + 4
           survivor SRAM
========== ============================================ ====== ======== ======== ====== ====== ===== =========

The worst slew is at an SRAM address pin in every trial (1.96 ns at ``u_row_sram_2/u_macro/addr0[4]`` in base, 1.96
ns at ``u_row_sram_3/u_macro/addr0[9]`` in light_io, against the SDC's 0.50 ns), ahead of the far-pin buffering and
repair that follow global placement. d30 ran on the ``3_2_place_iop.odb`` of an earlier R = 1 pass, with the same
netlist and floorplan.

Seeds placed only before 3_3 leave the scan chains in the order that ``flow/scan_stitch.tcl`` took from the unguided
placement of 3_1, and the scan hops grow from 0.12 to 0.31 m (seed4). Placed before 3_1, the same seeds keep the
chains local (full_io). Seeding all twelve units puts every unit at its planned place, but the wide buses between
the scorers, the branch metric and the trellis then stretch, and HPWL grows by 11% with more slew violations on cell
pins. Seeding the four units that own the fixed terminals (the candidate ports, the register-file ports, the SRAM
reads and the point ports) lets the placer arrange the middle by wirelength. It shortens the port nets by more than
half, leaves HPWL 0.8% lower, and the worst setup slack moves from +0.22 to +0.65 ns, because the point ports are no
longer 1 mm from egress. With every third flop as seed (light3_io) HPWL is 1.1% higher than base, so the HPWL
difference lies within the spread of the placer, while the shorter port nets and the better slack hold. The units
then follow the data flow from west to east (ingress 182, window 615, scorers and history 840 to 1019, branch metric
1122, traceback 1576, egress 2517 um), except that the trellis settles east of the centre at 1582 um instead of above
the survivor SRAM (768 to 1224 um). A trellis seed above the survivor SRAM (trellis_io) holds the trellis there, at
879 um, and gives the shortest SRAM nets, but it draws the branch metric west of the scorers, against the data flow,
and costs 0.28 ns of slack against light_io.

Recommendation
==============

We recommend seeding ingress, the register file, traceback and egress before the first global placement, as
``flow/unit_regions.tcl`` does (light_io). It runs as a hook of the first global placement, with this line in the
placement settings of ``flow/place.mk``::

    export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/unit_regions.tcl

The hook must not run again before the second global placement (``PRE_GLOBAL_PLACE_TCL``), because the seeds are
still fixed there, and a second pass would seed flops that the first one left free. The global placement stamp in
the ``Makefile`` should also count ``flow/unit_regions.tcl`` among its inputs (the list after
``$(STAMPS)/global_place.inputs``), so that a change to the seeds places the design again.

Seeding the trellis or all twelve units is not recommended, for the reasons above. A trellis above the survivor SRAM
needs the branch metric and the scorers seeded west of it as well, and full_io shows what that costs at the
placement density of 0.50.

Not checked
===========

Only global placement was run. Legalization, the far-pin buffering, the clock tree and routing were not run on any
trial, so the routed effect on slew, hold and congestion is open. Each setting is one run. Global placement repeats
exactly on identical input, but a small change of input moves the result. The one perturbation we ran (light3_io
against light_io) moved HPWL by 1.9% and the slack by 0.13 ns, and we did not measure the spread further.
The east third still holds only egress and the capture flops, because the logic needs a third of the band at density
0.50. Filling it would take a lower density, which d30 shows costs wirelength and slack.

The worst setup path of the unguided placement is combinational from the egress read pointer through the 16-entry
read mux to ``point_data``, and uses 5.4 of the 5.64 ns that the 6.0 ns output budget leaves. Placement moves it by
a few tenths of a nanosecond at most, so a registered output would be the lasting fix.
