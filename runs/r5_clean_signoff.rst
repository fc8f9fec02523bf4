=========================================
r5: make signoff from a clean checkout
=========================================

Run r5 is ``make signoff`` in a fresh clone with an empty build folder. It started at commit 7f2b4f2 and stopped at
the clock tree, where the new name check (FLW-0921) found 47 enable buffers of tree c5 that shared their names with
their nets. After the fix (8b9fa2a) and a change that keeps ``scripts/signoff.sh`` from rebuilding a level that
failed (0e64dbb), the clone was pulled to 0e64dbb and ``make signoff`` ran again in the same folder. The content
stamps left synthesis, the floorplan and placement as they were, and the flow resumed at the tree. The A level is
therefore built and signed off from commit 0e64dbb. The B steps of the same run (the ECO, about two hours at four
threads, and B's sign-off) were stopped soon after they began, because they could not finish in the time left, so
the run has no B result.

.. image:: r5_units.png

The final database coloured by unit. The placement seeds of run p3 hold the units in data-flow order, from ingress at
the west pins to egress at the east pins. The cell area is 30% in the west third, 60% in the middle and 10% in the
east.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis, floorplan            44,537 cells; core 2,725.50 x 1,816.96 um at 45.94%                  2 min
Placement                       far-pin chains 189; repair 32 slews, 53 capacitances; setup +0.90   11 min
                                ns at the estimate; longest legalization move 139.5 um (buf_16)
Clock tree c5                   post-tree repair moved no cell over 10.0 um                          5 min
Global route                    no overflow; repair 231 slews, 24 capacitances, longest move 24.5   14 min
                                um; about 2,300 diodes and 228 jumpers
Detailed route                  0 violations, 2.41 m of wire                                         49 min
Repair on the routed database   before: 94 slews, 9 capacitances, setup -0.44 ns, hold -0.30 ns;     70 min
                                after: 10 slews, 2 capacitances, setup +0.07 ns, hold +0.05 ns;
                                longest move 14.1 um; the router restarted over the whole block
Fill, report, GDS, views        the views of A passed                                                8 min
Sign-off of A                   ``SIGNOFF FAIL``, 26 checks passed                                   45 min
=============================== =================================================================== ==========

Sign-off of A
=============

``signoff run signoff/camaqua_irr.toml -D flow=build/flow --out build/signoff/camaqua_irr --record`` passed 26
checks, among them DRC, LVS, slack at every corner and mode (setup +0.211 ns at ss, hold +0.045 ns at ff), gate
simulation of the final netlist, equivalence, the RTL and structure checks, crossings, the testbench, coverage,
mutants, power (110.2 mW), IR drop (0.036%), grid, routing and antennas. The lock check was not applicable, since
the clone had no locked limits beside it. It failed two checks::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst clock_quarter_2/A 1.844 ns (at most 1.5)
                       fail pending/capacitance/*/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.57195 ns (at most 0.5),
                       u_egress/g_entry[4].value[0]$_DFF_P_/CLK at 3.598, mean 3.026; 183 of 774 port registers over
                       fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row ...: remove the row

The capacitance and the tt clock-pin slew rows have left the pending list, since both now pass (clock-pin slew
122 ps at tt).

The own clock report with the views' extracted SPEF (``scripts/clock_report.tcl``, in the run's clock step) gives,
in ns:

======== ================ ============ ===================== =================
Corner   clk insertion    clk skew     ctrl_clk insertion    ctrl_clk skew
======== ================ ============ ===================== =================
ss       3.860            1.377        3.034                 0.336
tt       2.142            0.760        1.677                 0.171
ff       1.359            0.454        1.121                 0.108
======== ================ ============ ===================== =================

================================ ================= ================= =================
Figure                           r2 (R = 2, c4)    r3 (R = 1, c4)    r5 (R = 1, c5)
================================ ================= ================= =================
Setup slack at ss, func          +0.180 ns         +0.108 ns         +0.211 ns
Hold slack at ff                 +0.065 ns         +0.077 ns         +0.045 ns
Slew over 1.5 ns at ss           97 pins           43 pins           6 pins (clock)
Capacitance over limit at ss     15 pins           3 pins            0
Clock-pin slew at tt             250 ps            256 ps            122 ps
clk insertion / skew at ss       3.41 / 0.90 ns    not measured      3.86 / 1.38 ns
Port register skew               0.365 ns          0.335 ns          0.572 ns
Placed cells                     63,016            53,700            54,205
Power                            113.7 mW          not run           110.2 mW
================================ ================= ================= =================

Causes
======

* The clock trunk. The net from ``clock_root_1`` at the port to the far quarter has a 1.84 ns edge at ss, which
  puts its quarter and splits over the data slew limit, adds about 0.5 ns to the far half of the tree and makes
  the skew 1.38 ns. Tree c5 fixed the clock-pin slew at the leaves, but its trunk needs a repeater on that net or a
  trunk built as an H-tree with faster stages (the H-tree trial of run c5 balanced the taps but went over 3.5 ns).
* Port register skew. The seeds put egress at the east pins, the far end of that trunk, and its registers see the
  clock 0.57 ns after the mean.
* The routed repair of this run is the one before run rp1, which reroutes detoured nets directly and takes 36
  minutes instead of 70.

The own scripts of the run: the scan flush passes on all eight chains (418 or 419 flops in the seven core chains,
504 in the control chain, 3,432 in all), the four-state reset simulation of the final netlist passes, hold buffers
take 0.55% of the standard-cell area (192 buffers), and the floorplan check passes. The clock report fails on
insertion and skew at ss and on skew at tt, with the figures above. ``make signoff`` then went on to the B steps, and
the ECO was stopped a few minutes in.
