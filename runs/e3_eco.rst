==========================================
e3: the B ECO on run r7's final database
==========================================

Run e3 is the B stepping's ECO and B's steps of ``make signoff`` in run r7 (commit 7dc7358), started by
``scripts/signoff.sh`` beside A's sign-off at 08:36 UTC on r7's final A database. That database is r7's, before the
clock balance and the antenna round that run r7a added to the final stage, so B's frozen tree is r7's tree (clk skew
0.739 ns at ss) and not the signed-off A's.

ECO
===

The ECO read the kit's extraction of the A database at both corners (1.0 ns transition, 60 ps hold uncertainty,
20% margins), repaired in two rounds, legalized with the unchanged cells locked, and routed the changed nets::

    Before ECO: 678 slew and 0 capacitance violations
    worst slack max 0.24
    worst slack min 0.01
    After repair round 1: 10 slew and 0 capacitance violations
    Round 1: 12 resized cells over 10 um from their place
    After legalizing: 10 slew and 0 capacitance violations, worst hold slack 0.022 ns
    After repair: 10 slew and 0 capacitance violations
    ECO cells added, resized or moved: 742
    Rerouted nets: 2122

The 10 slews left at its estimate are the loads of A's west root net, which the ECO may not touch. Detailed routing
started from 30,188 violations in its first pass and ended clean, and two antenna rounds followed (40 nets and 164
diodes, then 2 nets and 34 diodes), after which the check found none. The ECO and its final report took 2 h 6 min
(7,572 s to the end of B's build, with A's sign-off beside it for the first 45 minutes).

Most of that time was the first detailed routing pass. The ECO runs ``pin_access`` ahead of the incremental global
route, which makes the detailed router work over the whole block (run rp1 found the same in the routed repair).
Trial e4 (record e4) removed it on r7a's database: with the extraction in a session of its own the changed nets
routed in 28 minutes, but the routing after the first antenna round stopped on congested guides.

Own checks
==========

=================================== ==========================================================================
Step                                Result
=================================== ==========================================================================
``b_moves`` (move and grid checks)  pass: 940 of 53,079 standard cells touched (1.77%: 289 added, 651 resized,
                                    284 moved), largest move 10.000 um, grid unchanged (187,450 shapes)
``b_cases`` (planted faults)        pass: each check caught its planted damage
``b_views``                         pass: database, GDS, netlist, abstract, SPEF and Liberty for each corner,
                                    SDC of each mode, sign-off configuration
=================================== ==========================================================================

The largest move is at the 10 um limit. The ECO takes a resized cell back to its A master and place when
legalization moves it more than 10 um (12 cells in its first round) and keeps every move up to the limit, so a move
of exactly 10 um stands.

Sign-off of B
=============

``signoff run signoff/camaqua_irr_b.toml -D flow=build/flow_b --out build/signoff/camaqua_irr_b --record`` (about 45
minutes) ended ``SIGNOFF FAIL`` with 27 checks passed, among them equivalence with the RTL, frozen (pins, pin order,
outline, clock tree, logic, met5 and via4 unchanged), DRC, LVS, antennas, setup (+0.551 ns at ss), hold with 60 ps
(+0.015 ns at ff), gate simulation, power (110.2 mW) and IR drop (0.0355%). ::

    OPEN  electrical   17 of 19 items passed, 344 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst clock_quarter_0_split_22/A 1.066 ns (at most 1),
                 clock_diode_2/DIODE 1.066 ns (at most 1)
    FAIL  clocks       16 of 17 items passed, 496 s
            fail pending/port_skew/*/ss_100C_1v60/clk: nothing fails under the pending row
                 camaqua_irr_b:clocks:port_skew/*/ss_100C_1v60/clk: remove the row
    SIGNOFF FAIL camaqua_irr_b (not signed off): 27 passed; failed: clocks; open: electrical

The port register band passes (0.229 ns), so its pending row is now removed, and the clock-pin slew at tt is 128.0
ps. The 13 slews are the loads and diodes of A's west root net, one clkbuf_16 driving seven clkbuf_16 and seven
diodes over about 2.9 mm, which is frozen for B. Every data net is within 1.0 ns at every corner.

B's own scripts
===============

=================== ==================================================================================== =======
Step                Result                                                                               Verdict
=================== ==================================================================================== =======
``b_scan``          all 8 chains shift (418 or 419 flops, and 504), 3,432 flops                          pass
``b_fourstate``     no control output unknown after reset or nonzero during it                           pass
``b_clock``         clk 3.274 / 0.742 ns at ss, 1.829 / 0.431 at tt, 1.193 / 0.275 at ff (insertion /     fail
                    skew); ctrl_clk 3.286 / 0.301 at ss
``b_hold``          247 hold buffers, 0.71% of the standard-cell area                                    pass
=================== ==================================================================================== =======

Run r7's ``make signoff`` ended ``13 passed, 4 failed`` (missed: ``signoff``, ``clock``, ``b_signoff``,
``b_clock``) at 12:35 UTC, 5 h 55 min after the restart. The clock misses are r7's tree,
which r7a's final stage balanced for A (0.559 ns); a B built on r7a's database has not finished its sign-off.

.. image:: e3_units.png

B's final database coloured by unit (``scripts/unit_picture.py``).
