=======================================================
r10: make signoff from a clean clone with the new trunk
=======================================================

Run r10 is ``LEVELS=a make signoff`` in a fresh clone of commit 63c1712 with an empty build folder, started at 14:58
UTC with eight threads beside run r8 and trial e5. It is the first build of the trunk of run c9: near roots beside
the two roots, and the trunk's guides lifted to met3 and met4 after global route. It predates 14745dd (antenna
rounds that accept a congested global route), whose stages it did not need.

.. image:: r10_units.png

r10's final database coloured by unit (``scripts/unit_picture.py``): cell area 29.7% in the west third, 60.3% in the
middle and 10.0% in the east, 52,747 standard cells.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis to placement          longest legalization move 140.6 um (FLW-0920)                       about 17 min
Clock tree                      west root 3 far and 4 near loads (no delay stage), east root 2 and   5 min
                                2 (with one); balance window 2.739 to 3.200 ns at the placement
                                estimate
Global route                    no overflow; 33 guides of 9 trunk nets lifted (1,559 um); worst      11 min
                                root-level edge 0.927 ns and clk pins 2.716 to 3.483 ns at the
                                global-route estimate
Detailed route                  clean, with its antenna rounds; root nets on met3 and met4 apart     127 min
                                from their pin stacks (run c9)
Repair on the routed database   before: 0 slews, 0 capacitances, no detoured net, setup +0.40 ns     16 min
                                and hold +0.07 ns at its extraction; after one round (81 nets
                                routed again): 4 slews, 1 capacitance, setup -0.16 ns, so it
                                stopped there
Final                           clock balance: 2 branches stepped, skew 0.527 ns at ss (clk 2.520    97 min
                                to 3.047 ns) at the repair's extraction, 4 nets routed again;
                                antenna rounds with 1,380, 157 and 46 diodes from global route's
                                own antenna count
=============================== =================================================================== ==========

The build step took 16,791 s (4 h 40 min), the views 227 s.

Sign-off of A
=============

``signoff run signoff/camaqua_irr.toml`` on r10's database (40 minutes; the lock check is not applicable in a clone)
ended ``SIGNOFF FAIL`` with 26 checks passed, DRC among them::

    PASS  antenna      1 of 1 items passed, 211 s
    FAIL  electrical   15 of 19 items passed, 306 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst u_neighbor_scorer/_10128_/A 2.313 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_neighbor_scorer/load_slew8534/X 126.7 fF (at most 81.49)
    FAIL  slack        44 of 45 items passed, 308 s
            fail setup/func/ss_100C_1v60: -0.15592 ns (at least 0), u_window/rows[0][73]$_DFF_P_/Q to
                 u_neighbor_scorer/column_distance_q[1][11]$_DFF_P_/D; 1 of 8057 endpoints miss
    PASS  clocks       16 of 16 items passed, 497 s
    PASS  gatesim      20 of 20 items passed, 317 s
    PASS  lvs          11 of 11 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 2392 s
    SIGNOFF FAIL camaqua_irr (not signed off): 26 passed; failed: slack, electrical

Every other check that had finished passed: design, size, structure, equivalence, bench, crossings, coverage,
mutants, grid, placement, parasitics, corners, macros, exceptions, constrained, SDC, routing, power, RTL and IR
drop. The clocks check passes with the new trunk: the port register band and the clock-pin slew at tt.

The own scripts all passed ("7 passed, 1 failed", the failure being the sign-off): scan flush of all 8 chains,
four-state reset, floorplan check, hold buffers 0.55% of cell area (190 buffers), and the clock report:

============ ================== ==========
Corner       clk insertion      clk skew
============ ================== ==========
ss_100C_1v60 3.025 ns           0.551 ns
tt_025C_1v80 1.682 ns           0.308 ns
ff_n40C_1v95 1.116 ns           0.215 ns
============ ================== ==========

r7a had 3.267 ns and 0.559 ns at ss. All misses sit on one net of the neighbor scorer, driven by ``load_slew8534``. It matches what the routed repair
reported after its first round (4 slews, 1 capacitance, setup -0.16 ns), having started from none: the round made
the net worse, and because the count of violations rose (0 to 5) the repair stopped after that round, as its rule
for further rounds says.

Findings
========

- The new trunk works as run c9 expected: the root nets stay on met3 and met4, the clocks check passes, and clk
  insertion at ss falls from 3.267 to 3.025 ns with skew 0.551 ns.
- The routed repair can leave a net worse than it found it, and its rule for further rounds (only while the count
  falls) then keeps it. A repair round or an ECO on the final database has to take this net up next.
- Cause, read in the repair's log afterwards: its ``repair_design`` ran with no parasitics estimate for new nets
  (``EST-0027 no estimated parasitics. Using wire load models``), so it judged the net of the buffer it inserted
  without wire and chose a clkbuf_1; the net routed to 126.7 fF. Trial q1
  repeats the repair on r10's routed database with the estimate set up.
- B has not been built on r10's database.
