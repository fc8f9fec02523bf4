=====================================================================
r17 and r18: A from an empty build folder, and the leaves in balance
=====================================================================

Run r17 is ``LEVELS=a make signoff NUM_CORES=8`` in a fresh clone of cba2b4e with an empty build folder: A's whole
build, its views, ``signoff run signoff/camaqua_irr.toml`` and the own scripts, in one piece, with cb0a703's final
stage (the late steps of record r15). Run e9 (B's ECO on run r16's A, record e9) ran beside it at twelve threads
until 01:59 UTC. Started 23:00:47 UTC, ended 02:33:10 UTC (3 h 32 min), ``7 passed, 1 failed``: the sign-off command
passed, and the clock report failed.

A build
=======

=========================== ====================================================================== ===========
Stage                       Result                                                                 Ends (UTC)
=========================== ====================================================================== ===========
Synthesis                   44,537 cells (as r12 and r15)                                          23:01
Floorplan, placement        detailed placement moved a cell 153.0 um (FLW-0920)                    23:17
Clock tree                  2,011 sinks, 962 leaves, 150 branches; 11 quarters and 32 taps after   23:22
                            splitting; post-tree repair moved a cell 16.1 um (FLW-0920)
Global route                global-route repair moved a cell 22.7 um (FLW-0920)                    23:30
Detailed route              antenna rounds 1,965, 240, 58, 38 and 17 diodes; 1 antenna net left    01:19
Routed repair               0 slews after round 1; setup +0.35 -> +0.49 ns, hold 0.00 -> +0.07 ns   01:40
                            at the repair's extraction; a cell moved 19.2 um (FLW-0920)
Final stage                 clock balance 0.825 -> 0.649 ns (below); 1 antenna net -> 0            01:48
Report, GDS                                                                                        01:51
=========================== ====================================================================== ===========

Detailed routing took 109 minutes at eight threads beside e9 (r15: 84 minutes at twelve).

``scripts/grt_clock_estimate.tcl`` on r17's global route (5_1_grt.odb)::

    GRTARR N 3448 min 2.682 p01 2.822 p50 3.110 p99 3.564 max 3.644
    ROOT clock_root_1_clock           loads  6 worst edge 0.916 at clock_quarter_3_split_17/A, met1+met2 guides 0 um

Between r12 (max 3.230 ns) and r15 (max 3.975 ns); the east root's worst edge (0.916 ns) is r15's (0.929 ns) again.

The final stage's balance, from its log (``6_1_fill.log``)::

    Clock balance on the routed database: clk 2.582 to 3.407 ns, skew 0.825 ns, hold 0.068 ns, setup 0.489 ns
    Clock balance: late clock_branch_104 to sky130_fd_sc_hd__clkbuf_8 taken back (skew 0.735 ns, latest 3.317 ns, hold 0.076 ns, setup 0.579 ns)
    Clock balance: no trunk cell left to step up above the latest pin u_traceback/history_written[1]$_SDFFE_PP0P_/CLK
    Clock balance: 5 late steps, clk 2.582 to 3.318 ns, skew 0.736 ns, hold 0.068 ns
    Clock balance: 0 branches stepped, clk 2.582 to 3.318 ns, skew 0.736 ns, hold 0.068 ns
    Clock balance: 24 leaf steps kept, 29 cells stepped or added in all, clk 2.669 to 3.318 ns, skew 0.649 ns, hold 0.068 ns, setup 0.579 ns

No branch step lowered the skew: those that kept hold and the latest pin left it at 0.736 ns and were undone at the
end, the others were taken back (hold under its floor, or the latest pin later).

A sign-off
==========

Views passed (166 s). ``signoff run signoff/camaqua_irr.toml`` on the final database, 01:54 to 02:27 UTC::

    PASS  clocks       16 of 16 items passed, 367 s
    PASS  routing      6 of 6 items passed, 410 s
    PASS  lvs          11 of 11 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1973 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.587 ns at ss (func), hold +0.066 ns at ff, port register band 0.340 ns, tt clock-pin slew
131.3 ps, power 109.7 mW, IR drop 0.0355%, 51,243 placed cells, cell area 338,576 um2, wire 2,318,199 um, mutants
29 of 30 and 19 of 20, lines 100% and branches 98.7% covered.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
fourstate           pass     no control output unknown after reset or nonzero during it
clock               FAIL     clk at ss: insertion 3.325 ns, skew 0.644 ns (limit 0.6), func and shift; tt
                             1.852 / 0.371 ns; ff 1.217 / 0.250 ns; ctrl_clk ss 3.030 / 0.348 ns
hold                pass     0.71% of the standard-cell area (240 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A from an empty build folder at cba2b4e passes the sign-off command and misses one own target, clk skew at ss,
by 44 ps; insertion (3.325 ns) is within 3.5 ns.

Cause
=====

The clock report names ``u_traceback/history_written[1]`` the latest pin and ``u_hist_sram_0/read_data[0]`` the
earliest. Their clock paths, with the views' ss SPEF (arrival and edge at each input)::

    u_traceback/history_written[1]$_SDFFE_PP0P_/CLK  arr 3.325 slew 0.205 <- clock_leaf_879 clkbuf_4 at 1664,873 fanout 12
    clock_leaf_879/A                                 arr 2.851 slew 0.298 <- clock_branch_104 clkbuf_4 at 1719,884 fanout 7
    clock_branch_104/A                               arr 2.339 slew 0.220 <- clock_tap_11 clkbuf_16 at 1688,974 fanout 7
    clock_tap_11/A                                   arr 1.892 slew 0.231 <- clock_quarter_2_split_16 clkbuf_16 at 1692,892 fanout 5
    clock_quarter_2_split_16/A                       arr 1.306 slew 0.541 <- clock_root_1_near_delay clkbuf_16 at 1374,536 fanout 4

    u_hist_sram_0/read_data[0]$_DFFE_PP_/CLK         arr 2.680 slew 0.048 <- clock_leaf_578 clkbuf_4 at 198,528 fanout 1
    clock_leaf_578/A                                 arr 2.460 slew 0.081 <- clock_branch_1 clkbuf_16 at 230,522 fanout 4
    clock_branch_1/A                                 arr 2.144 slew 0.209 <- clock_tap_0 clkbuf_16 at 230,604 fanout 7
    clock_tap_0/A                                    arr 1.701 slew 0.245 <- clock_quarter_0 clkbuf_16 at 160,889 fanout 6

Both ends are walls, not single pins. The 40 latest pins lie within 14 ps (3.311 to 3.325 ns) under four clkbuf_4
leaves (clock_leaf_879 with twelve registers, 811, 839, 911) and two clock gates; the 40 earliest within 28 ps (2.680
to 2.708 ns) under some fifteen leaves and two clock gates, among them clkbuf_2 leaves with five and six registers
(clock_leaf_639, clock_leaf_643, clock_leaf_640) and a clkbuf_4 with five (clock_leaf_584). Two limits of the
balance met these walls:

- The late steps step the branches, taps and quarters above the latest pin, not its leaf. Once clock_branch_104 had
  gained 1 ps (the next pin of the wall, under another leaf, became the latest), nothing was left to step.
- The leaf steps take only leaves with at most four loads. The earliest pins under clock_leaf_639 (five loads) stayed
  where they were, so from the 20th leaf step on every step went to some other early leaf and the skew stayed at
  0.639 ns until the 48 steps ran out; the steps after the smallest skew were then undone.

Trial t25: the leaves in the balance
====================================

df9cab7 changes the final stage's balance (``flow/clock_balance_routed.tcl``): the late steps take the latest pin's
own leaf ahead of the trunk cells above it, the leaf steps take leaves with up to eight loads (the slew ceiling, the
slowest clock-pin slew that the tree has before the balance, still holds every step), and the leaf steps' count is
96. Trial t25 ran the balance alone on r17's repaired database (two threads, a folder of its own), once with 48 leaf
steps and once with 96::

    Clock balance: late clock_leaf_876 to sky130_fd_sc_hd__clkbuf_8, clk 2.582 to 3.328 ns, skew 0.746 ns, hold 0.068 ns, setup 0.579 ns
    Clock balance: late clock_leaf_879 to sky130_fd_sc_hd__clkbuf_8 taken back (skew 0.735 ns, latest 3.317 ns, hold 0.065 ns, setup 0.579 ns)
    Clock balance: 5 late steps, clk 2.582 to 3.318 ns, skew 0.736 ns, hold 0.068 ns
    48 steps:  Clock balance: 48 leaf steps kept, 53 cells stepped or added in all, clk 2.720 to 3.318 ns, skew 0.598 ns, hold 0.068 ns, setup 0.579 ns
    96 steps:  Clock balance: 96 leaf steps kept, 94 cells stepped or added in all, clk 2.763 to 3.318 ns, skew 0.555 ns, hold 0.070 ns, setup 0.579 ns

One late leaf step was kept (clock_leaf_876), which took the place of r17's step at clock_branch_89; the late wall
stayed at 3.318 ns, since each step there moves one leaf of it. The early end moved 181 ps: every leaf step was kept,
and with 48 the skew was still falling a few ps a step when the count ran out.

r18 at df9cab7
==============

Run r18 is ``LEVELS=a make signoff NUM_CORES=8`` at df9cab7 in a fresh clone with a copy of r17's flow folder.
Between cba2b4e and df9cab7 only the final stage's balance changed, so the content stamps kept r17's stages from
synthesis to the routed repair, and make ran the final stage and everything after it anew. r18 is therefore not one
piece from an empty build folder: r17's stages are, and r18's final stage and sign-off are at df9cab7. Started
02:22:27 UTC, ended 03:18 UTC, ``8 passed, 0 failed``.

The final stage (9 min 30 s), from its log::

    Clock balance on the routed database: clk 2.582 to 3.407 ns, skew 0.825 ns, hold 0.068 ns, setup 0.489 ns
    Clock balance: 5 late steps, clk 2.582 to 3.318 ns, skew 0.736 ns, hold 0.068 ns
    Clock balance: 0 branches stepped, clk 2.582 to 3.318 ns, skew 0.736 ns, hold 0.068 ns
    Clock balance: 96 leaf steps kept, 94 cells stepped or added in all, clk 2.763 to 3.318 ns, skew 0.555 ns, hold 0.070 ns, setup 0.579 ns
    [WARNING FLW-0920] clock balance moved a cell 13.3 um, over 10.0 um
    Clock balance: 130 nets routed again

As in t25. The detailed route of the 130 nets went 259, 17, 14, 0 violations, and one antenna net was closed in the
stage's antenna round. Legalization moved one cell 13.3 um.

A sign-off, 02:38 to 03:14 UTC::

    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.588 ns at ss (func), hold +0.056 ns at ff, port register band 0.330 ns, tt clock-pin slew
131.3 ps, power 109.9 mW, IR drop 0.0355%, 51,261 placed cells, cell area 338,959 um2, wire 2,318,629 um.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
fourstate           pass     no control output unknown after reset or nonzero during it
clock               pass     clk at ss: insertion 3.326 ns, skew 0.566 ns, func and shift; tt 1.853 / 0.333 ns;
                             ff 1.217 / 0.234 ns; ctrl_clk ss 3.030 / 0.348 ns
hold                pass     0.71% of the standard-cell area (240 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A passes the sign-off command and every own script at df9cab7 on r17's placement. The clock report's 0.566 ns
(ss, the views' SPEF) is 11 ps over the balance's 0.555 ns (the repair's extraction); the tt clock-pin slew stayed at
r17's 131.3 ps, so the 94 steps and delay buffers did not raise it. The release bars were not run on r18: release
1.1 delivers r16's A and e9's B.

.. image:: r18_units.png

r18's final A database, cells coloured by unit.

.. image:: r17_units.png

r17's final A database, cells coloured by unit.

What r17 and r18 do not show
============================

No run at df9cab7 has started from an empty build folder. r17's placement differs from r15's and r12's (placement
is not the same from run to run at the same inputs), and each of the three gave the balance a different end to work
on: r12 a branch whose own leaves span the window, r15 a clkbuf_4 branch on the late end, r17 walls of leaves at both
ends. The east root's global route below the south-east SRAM (record r15) came back in r17 and is still not
addressed. B was not run on r17's or r18's A database.
