=========================================
r6: make signoff from a clean checkout
=========================================

Run r6 is ``make signoff`` in a fresh clone with an empty build folder, started at commit edb4b9e at 17:00 UTC. It
built synthesis, the floorplan and placement, and was stopped in its first global route, when trial t10 (run c6)
showed that the antenna repair at global route was what took the clock root nets onto met1 and met2. The clone was
pulled to 75b4861, which leaves that repair to the detailed-routing stage, and ``make signoff`` ran again in the
same folder at 17:27. The content stamps kept synthesis, the floorplan and placement; the tree ran again (its script
had changed in comments only) and every later stage ran at 75b4861. Eight threads, the ECO at six.

.. image:: r6_units.png

The final database coloured by unit (``scripts/unit_picture.py``); cell area 30.3% in the west third, 59.6% in the
middle and 10.1% in the east.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis, floorplan            44,537 cells; core 2,725.50 x 1,816.96 um at 45.94%                  2 min
Placement                       longest legalization move 142.3 um (a wire buffer, FLW-0920)         13 min
Clock tree (t8's, commit        balance window 2.723 to 3.298 ns at the placement estimate; 86       5 min
28e7957)                        diodes at trunk loads; post-tree repair moved a cell 14.3 um
Global route                    no overflow; repair moves up to 24.5 um; no antenna repair; 7 trunk  14 min
                                nets partly on met1 or met2 (FLW-0922), root_0 621 + 801 um
Detailed route                  antenna repair after routing: 801 violations, then 59, and fewer,    110 min
                                1,834 + 162 + 42 + 14 and more diodes, each round routed again;
                                2 net violations left
Repair on the routed database   before: 48 slews, 6 capacitances; after two rounds: 30 slews, 2      93 min
                                capacitances; setup +0.34 ns, hold +0.06 ns with its own margins;
                                longest move 17.5 um; 277 + 61 diodes in its antenna rounds
Fill, report, GDS, views        views of A passed                                                    6 min
=============================== =================================================================== ==========

The build step took 3 h 47 min from the restart, against 2 h 30 min in r5: detailed routing took 110 minutes
instead of 49, since every antenna round after it routes the block again.

Sign-off of A
=============

``signoff run signoff/camaqua_irr.toml -D flow=build/flow --out build/signoff/camaqua_irr --record`` (34 minutes,
beside the B ECO) ended ``SIGNOFF FAIL`` with 26 checks passed, among them DRC, LVS, antennas, slack at every corner
and mode (setup +0.345 ns at ss, hold +0.038 ns at ff), gate simulation, equivalence, rtl, crossings, bench,
coverage, mutants, power (109.9 mW) and IR drop. The lock check was not applicable in the clone. ::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 30 pins over; worst u_registers/_3040_/Y 1.992 ns (at most 1.486)
                       fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_registers/_3040_/Y 126.3 fF (at most 93.39),
                       u_registers/place6231/X 221.7 fF (at most 198.7)
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.59067 ns (at most 0.5),
                       u_egress/g_entry[8].value[15]$_DFF_P_/CLK at 2.398, mean 2.988; 5 of 774 port registers over

No clock-trunk pin is over the slew limit any more (r5: 6 pins, 1.844 ns), and the tt clock-pin slew passes. The
slew and capacitance misses are data nets of the register file that the routed repair left (30 slews and 2
capacitances after its two rounds), next to the diodes of the antenna rounds that now follow detailed routing. The
egress registers now come early rather than late: 5 of them lie 0.59 ns before the mean.

Own scripts
===========

=================== ==================================================================================== =======
Step                Result                                                                               Verdict
=================== ==================================================================================== =======
scan                8 chains of 418 to 504 flops (3,432 in all) shift their pattern, no mismatch         pass
fourstate           2,202 edges, no control output unknown after reset or nonzero during it              pass
clock               clk 3.690 / 1.228 ns at ss, 2.044 / 0.659 at tt, 1.302 / 0.389 at ff (insertion /     fail
                    skew); ctrl_clk 3.224 / 0.309 at ss; both modes alike
hold                371 hold buffers, 1.08% of the standard-cell area                                    pass
floorplan           1,586 checks of outline, utilization 45.94%, aspect 1.5000 and pins                  pass
=================== ==================================================================================== =======

The clk misses come from the west root net, which the first global route took 621 um on met1 and 801 um on met2
(run c6): against r5, insertion fell from 3.86 to 3.69 ns and skew from 1.38 to 1.23 ns at ss, and both still miss.

The B steps
===========

The B ECO started beside A's sign-off. Its repair found 922 slew and 2 capacitance violations at 1.0 ns with the
extracted parasitics, resized 666 cells and added 104 buffers in its first round, and left 10 slews (the clock trunk,
which the ECO may not touch) with setup +0.45 ns and hold +0.023 ns at its estimate; 766 cells were added, resized or
moved and 2,114 nets routed again. Its detailed routing was still running when this record was written, and B's
sign-off had not started, so the run has no B verdict.
