======================================
r3: first route at R = 1 (tree c4)
======================================

Run r3 took the R = 1 netlist through the whole flow with the calibrated RC estimate (run rc1), the far-pin buffer
chains and tree c4, up to the filled database and its GDS, and then through sign-off without DRC and without the
function checks. The flow code is that of commit 42e5241 (the stages ran from 9aa466d on as each change landed, and
every stage after placement ran from 42e5241). Its netlist turned out to be unusable for sign-off, because the far-pin
chains gave 204 nets the names of their own buffers. Run r5 repeats the flow with that fixed.

.. image:: r3_units.png

The final database of r3, coloured by unit (``scripts/unit_picture.py``). Without the placement seeds of run p3 the
logic still gathers west of the middle: 33% of the cell area in the west third, 65% in the middle, 2% in the east.

Stages
======

============================= ================================================ ================
Stage                         Result                                           Time
============================= ================================================ ================
Synthesis                     44,537 cells                                     2 min
Floorplan                     core 2,725.5 x 1,817.0 um, 45.94%, 3,432 scan    under 1 min
                              flops in the sized netlist
Placement                     189 far-pin chains, 350 buffers; repair found 29 13 min
                              slew and 50 capacitance violations; longest
                              legalization move 103.6 um (a buf_16 wire
                              buffer)
Clock tree (c4)               post-tree repair moved no cell over 6 um         3 min
Global route, first try       overflow 160 (met3 115), with 0.2 and 0.15 of    11 min
                              met3 and met4 held back
Global route                  no overflow with 0.05 on met3 and met4; repair   13 min
                              found 216 slew and 50 capacitance violations,
                              longest move 26.8 um; 936 diodes in 4 rounds
Detailed route                0 violations after 6 iterations, 2.42 m of wire  52 min
Repair on the routed database before: 132 slews, 9 capacitances, setup         52 min
                              -0.13 ns; after: 45 slews, 3 capacitances, setup
                              +0.17 ns, hold +0.08 ns; longest move 20.6 um;
                              107 nets rerouted, but the router started over
                              the whole block (21,782 violations in its first
                              pass)
Fill, final report, GDS       298,128 fill cells                               4 min
============================= ================================================ ================

Sign-off
========

``signoff run signoff/camaqua_irr.toml -D flow=build/flow --only ...`` (every check but drc, bench, coverage and
mutants) ended ``SIGNOFF FAIL`` with 14 checks passed, among them LVS, routing, antennas, grid, placement, macros,
corners and the port budgets.

::

    ERROR power        ... final.v:55042: ERROR: Cannot add cell `\far_u_row_sram_0_u_macro_addr1_0__0' because
                       a signal with the same name was already created at ... final.v:44834
    FAIL  parasitics   fail ss_100C_1v60: 161 of 48461 loaded nets have no or partial parasitics (unrouted or
                       open?): far_u_row_sram_5_u_macro_addr1_0__0, ...
    fail slew/func/ss_100C_1v60: 43 pins over; worst ANTENNA_4882/DIODE 2.239 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_traceback/history_write_mask[1]$_DFF_P_/Q 464.1 fF
    fail slew/func/tt_025C_1v80: 256.39 ps (at most 150), u_branch_metric/jump_delta[49]$_DFF_P_/CLK; 1078 of 3432
                       pins over

The name clash stopped gate simulation, equivalence, the RTL and structure checks, crossings, power and IR drop, and
it left the buffer nets of the chains without parasitics, so the timing figures below leave those nets out.

================================ ========================= =========================
Figure                           r2 (R = 2)                r3 (R = 1)
================================ ========================= =========================
Setup slack at ss, func          +0.180 ns                 +0.108 ns
Hold slack at ff                 +0.065 ns                 +0.077 ns
Slew over 1.5 ns at ss           97 pins, worst 4.65 ns    43 pins, worst 2.24 ns
Capacitance over limit at ss     15 pins                   3 pins
Clock-pin slew at tt             250 ps                    256 ps
Clock skew (sign-off)            0.854 ns                  0.656 ns
Port register skew               0.365 ns                  0.335 ns
Placed cells                     63,016                    53,700
Wire length                      --                        2.42 m
================================ ========================= =========================

Causes and fixes
================

* Name clash. ``flow/far_pins.tcl`` named each chain net like the buffer that drives it. The nets now carry
  ``_net_`` in their names, and placement and the tree stop with FLW-0921 on any net that shares a cell's name
  (``flow/names.tcl``). The check failed on r4's tree database, which still had the clash.
* Slew after the repair. The remaining slews sit on nets loaded by 20 to 28 antenna diodes from global route, and
  the repair on the routed database left them. The capacitance misses are the history write-mask flops, whose nets
  reach both history SRAMs at the two ends of the south row. Neither is fixed in the flow yet.
* Clock-pin slew at tt is tree c4's, which r5 replaces with c5.
* The router restarted over the whole block after the routed repair, which costs 45 minutes; the cause is not
  known.

Not run: DRC, the testbench, coverage and mutants (run on the same RTL in CI and in run f2), and the own scripts.
