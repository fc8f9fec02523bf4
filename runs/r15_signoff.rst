========================================================================
r15 and r16: A from an empty build folder, and late steps in the balance
========================================================================

Run r15 is ``LEVELS=a make signoff NUM_CORES=12`` in a fresh clone of c9ee2f8 with an empty build folder: A's
whole build, its views, ``signoff run signoff/camaqua_irr.toml`` and the own scripts, in one piece. B was not run
(a whole ``make signoff`` takes longer than the time that was left for it). Started 17:12:51 UTC, ended 20:34:20
UTC (3 h 21 min), ``7 passed, 1 failed``: the sign-off command passed, and the clock report failed.

The A flow at c9ee2f8 is the one of f0e6a3b (run r14), whose stages up to the routed repair are those of ba4f1b7
(run r12). r15 is the first build of it from an empty folder.

A build
=======

=========================== ====================================================================== ===========
Stage                       Result                                                                 Ends (UTC)
=========================== ====================================================================== ===========
Synthesis                   44,537 cells (as r12)                                                  17:14
Floorplan, placement        detailed placement moved a cell 151.5 um (FLW-0920)                    17:27
Clock tree                  2,029 sinks, 984 leaves, 161 branches; 11 quarters and 35 taps after   17:32
                            splitting; post-tree repair moved a cell 13.6 um (FLW-0920)
Global route                global-route repair moved a cell 21.8 um (FLW-0920)                    17:39
Detailed route              antenna rounds 1,988, 177, 49, 23 and 20 diodes; 2 antenna nets left   19:03
Routed repair               3 slews and 1 capacitance -> 0; setup -0.10 -> +0.24 ns; a cell moved  19:28
                            17.1 um (FLW-0920)
Final stage                 clock balance 1.111 -> 0.899 ns (below); 2 antenna nets -> 1 round     19:42
                            (2 diodes) -> 0
Report, GDS                                                                                        19:47
=========================== ====================================================================== ===========

Detailed routing took 84 minutes at twelve threads (r12: 153 minutes at fourteen).

The final stage's balance, from its log (``6_1_fill.log``)::

    Clock balance on the routed database: clk 2.462 to 3.573 ns, skew 1.111 ns, hold 0.056 ns, setup 0.244 ns
    Clock balance: 20 branches stepped, clk 2.463 to 3.573 ns, skew 1.110 ns, hold 0.036 ns
    Clock balance: 9 leaf steps kept, 25 cells stepped or added in all, clk 2.674 to 3.573 ns, skew 0.899 ns, hold 0.036 ns, setup 0.244 ns

A sign-off
==========

Views passed (191 s). ``signoff run signoff/camaqua_irr.toml`` on the final database, 19:51 to 20:28 UTC::

    PASS  clocks       16 of 16 items passed, 395 s
    PASS  routing      6 of 6 items passed, 433 s
    PASS  lvs          11 of 11 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 2158 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.302 ns at ss (func), hold +0.039 ns at ff, port register band 0.403 ns, tt clock-pin slew
147.0 ps, power 107.6 mW, IR drop 0.0355%, 51,207 placed cells, cell area 334,914 um2, wire 2,294,910 um, mutants
29 of 30 and 19 of 20, lines 100% and branches 98.7% covered.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
fourstate           pass     no control output unknown after reset (2,202 edges checked)
clock               FAIL     clk at ss: insertion 3.573 ns (limit 3.5), skew 0.898 ns (limit 0.6), func and
                             shift; tt 1.948 / 0.464 ns; ff 1.263 / 0.287 ns; ctrl_clk ss 3.081 / 0.295 ns
hold                pass     0.74% of the standard-cell area (247 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A from an empty build folder at c9ee2f8 passes the sign-off command and misses two own targets, clk insertion
and skew at ss.

``signoff run signoff/camaqua_irr.toml --release -D flow=build/flow -j 8 --out build/release/camaqua_irr`` on
r15's final A database, 20:28 to 21:04 UTC::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS camaqua_irr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared r15's figures with the rows that r15's own sign-off had just written to
``runs/signoff.csv`` in its clone, so it compared r15 with itself. The release bars do not include the own clock
report, which failed.

Cause
=====

The clock report names ``u_window/rows[0][125]`` as the latest pin and ``u_history/slot[0][79]`` as the earliest.
The clock path of the latest pin, with the views' ss SPEF (arrival and edge at each input)::

    u_window/rows[0][125]$_DFF_P_/CLK       arr 3.573 slew 0.163 <- u_window/u_window_gate/u_cell_71 sdlclkp_4
    u_window/u_window_gate/u_cell_71/CLK    arr 3.020 slew 0.481 <- clock_branch_67 clkbuf_4 at 962,949
    clock_branch_67/A                       arr 2.326 slew 0.306 <- clock_tap_6_split_7 clkbuf_8 at 930,1011
    clock_tap_6_split_7/A                   arr 1.786 slew 0.299 <- clock_quarter_1_split_15 clkbuf_8 at 991,976
    clock_quarter_1_split_15/A              arr 1.195 slew 0.424 <- clock_root_0_near_delay clkbuf_16 at 1340,535
    clock_root_0_near_delay/A               arr 0.659 slew 0.065 <- clock_root_0_near clkbuf_16 at 1340,505

``clock_branch_67`` drives five clock gates and two leaves over about 170 um. The placement-time balance of the
clock tree (``flow/clock_trunk.tcl``) had stepped it down to a clkbuf_4, and its tap and quarter to clkbuf_8, to
delay these sinks at the placement estimate; routed, the branch's edge is 0.48 ns at ss and its gates' outputs come
0.55 ns after their input. The final stage's balance only delays early pins, so the late end stayed at 3.573 ns,
and its 20 branch steps moved the skew by 1 ps (the first step, at ``clock_branch_17``, was taken back with hold at
-0.107 ns).

The tree is also later than r12's at global route already. ``scripts/grt_clock_estimate.tcl`` on the two global
routes (5_1_grt.odb)::

    r12: GRTARR N 3448 min 2.579 p01 2.761 p50 2.981 p99 3.196 max 3.230
    r15: GRTARR N 3448 min 2.747 p01 2.882 p50 3.337 p99 3.827 max 3.975
    r15: ROOT clock_root_1_clock loads 6 worst edge 0.929 at clock_quarter_3/A   (r12: 0.628)

The east root net ``clock_root_1_clock`` holds 0.388 pF at ss in r15's sign-off SPEF, against 0.263 pF in r14's
(r12's route): in r15's global route it leaves the root at the band edge southwards, runs below the south-east row
SRAM and climbs the channel east of it (``scripts/trunk_picture.py`` on both global routes). In r12 it runs
north-east inside the band. The flow has nothing that keeps a trunk net out of the strip below the south SRAMs.
This net is not on the latest pin's path above, but it makes the east quarter late as well.

Placement is not the same from run to run at the same inputs (runs r10 and r11 showed it at eight threads; r12 ran
at fourteen and r15 at twelve), so the tree that the same flow builds varies with it.

Trials t23 and t24: late steps
==============================

A step before the delay steps of the final stage's balance: the trunk cells above the latest pin (branches, taps
and quarters, not leaves or roots) step up the clkbuf sizes, clkbuf_4 to 8 to 16, the one nearest the pin first,
while the latest pin comes earlier, the skew does not rise, and hold and setup keep their floors. Each trial ran the
balance alone (``flow/clock_balance_routed.tcl`` with the step, at most 16 of them) in a folder of its own on a
repaired database, four threads, beside r15's release bars.

t23, on r15's repaired database::

    Clock balance: late clock_branch_67 to sky130_fd_sc_hd__clkbuf_8, clk 2.462 to 3.500 ns, skew 1.038 ns, hold 0.056 ns, setup 0.244 ns
    Clock balance: late clock_tap_6_split_7 to sky130_fd_sc_hd__clkbuf_16, clk 2.462 to 3.477 ns, skew 1.015 ns, hold 0.055 ns, setup 0.244 ns
    ...
    Clock balance: late clock_quarter_1_split_15 to sky130_fd_sc_hd__clkbuf_16, clk 2.462 to 3.331 ns, skew 0.868 ns, hold 0.053 ns, setup 0.244 ns
    ...
    Clock balance: 13 late steps, clk 2.462 to 3.292 ns, skew 0.830 ns, hold 0.053 ns
    Clock balance: 19 branches stepped, clk 2.463 to 3.292 ns, skew 0.829 ns, hold 0.053 ns
    Clock balance: 11 leaf steps kept, 39 cells stepped or added in all, clk 2.674 to 3.292 ns, skew 0.618 ns, hold 0.054 ns, setup 0.356 ns

The late steps took the latest pin from 3.573 to 3.292 ns (three of the sixteen were taken back) and were still
gaining 2 to 14 ps a step when the limit of sixteen stopped them; after the branch and leaf steps the skew was 0.618
ns. cb0a703 allows 40 late steps.

t24, on r12's repaired database (r14's A)::

    Clock balance: no trunk cell left to step up above the latest pin u_window/rows[0][78]$_DFF_P_/CLK
    Clock balance: 42 leaf steps kept, 54 cells stepped or added in all, clk 2.515 to 3.067 ns, skew 0.552 ns, hold 0.056 ns, setup 0.035 ns

The same as trial t19 and r14's final stage: the step leaves r12's tree as it was.

.. image:: r15_units.png

r15's final A database, cells coloured by unit.

r16 at cb0a703
==============

Run r16 is ``LEVELS=a make signoff NUM_CORES=12`` at cb0a703 in a fresh clone with a copy of r15's build folder.
Between c9ee2f8 and cb0a703 only the final stage's balance (``flow/clock_balance_routed.tcl``), the ECO's scripts and
the documents changed, so the content stamps kept r15's stages from synthesis to the routed repair as they were,
and make ran the final stage and everything after it anew. r16 is therefore not one piece from an empty build
folder: r15's stages are, and r16's final stage and sign-off are at cb0a703. Started 20:42:49 UTC, ended 21:43:00
UTC, ``8 passed, 0 failed``.

The final stage (17 min 20 s), from its log::

    Clock balance on the routed database: clk 2.462 to 3.573 ns, skew 1.111 ns, hold 0.056 ns, setup 0.244 ns
    Clock balance: no trunk cell left to step up above the latest pin g_shadow[2].value[8]$_DFF_P_/CLK
    Clock balance: 20 late steps, clk 2.462 to 3.248 ns, skew 0.786 ns, hold 0.053 ns
    Clock balance: 8 branches stepped, clk 2.463 to 3.248 ns, skew 0.786 ns, hold 0.053 ns
    Clock balance: 17 leaf steps kept, 43 cells stepped or added in all, clk 2.674 to 3.248 ns, skew 0.574 ns, hold 0.053 ns, setup 0.358 ns
    [WARNING FLW-0920] clock balance moved a cell 16.1 um, over 10.0 um
    Clock balance: 64 nets routed again

Six late steps were taken back; after the 20 kept the latest pin had no trunk cell below clkbuf_16 above it. The
detailed route of the 64 nets went 335, 25, 17, 0 violations; two antenna rounds (2 diodes, then 1) left no antenna
net. Legalization moved one upsized trunk cell 16.1 um.

A sign-off, 21:07 to 21:40 UTC::

    PASS  clocks       16 of 16 items passed, 441 s
    PASS  routing      6 of 6 items passed, 449 s
    PASS  lvs          11 of 11 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1921 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.420 ns at ss (func), hold +0.057 ns at ff, port register band 0.317 ns, tt clock-pin slew
146.2 ps, power 107.7 mW, IR drop 0.0355%, 51,208 placed cells, cell area 335,110 um2, wire 2,295,016 um, mutants
29 of 30 and 19 of 20.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
fourstate           pass     no control output unknown after reset
clock               pass     clk at ss: insertion 3.254 ns, skew 0.578 ns, func and shift; tt 1.792 / 0.315 ns;
                             ff 1.171 / 0.203 ns; ctrl_clk ss 3.080 / 0.295 ns, tt 1.704 / 0.158 ns
hold                pass     0.74% of the standard-cell area (247 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A passes the sign-off command and every own script at cb0a703 on r15's placement, as r14 did at f0e6a3b on r12's.
The clock report's 0.578 ns (ss alone) agrees with the balance's 0.574 ns (the repair's extraction) to 4 ps. The
tt clock-pin slew, 146.2 ps against 150 ps, has little margin; the late steps did not raise it (r15: 147.0 ps).

``signoff run signoff/camaqua_irr.toml --release -D flow=build/flow -j 12 --out build/release/camaqua_irr`` on
r16's final A database, 21:48 to 22:23 UTC::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS camaqua_irr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

As in r15, the record check compared r16's figures with the rows that r16's own sign-off had written to
``runs/signoff.csv`` in its clone. The committed ``runs/signoff.csv`` keeps the rows of release 1.0 (trial q1 for A,
trial e8a for B).

.. image:: r16_units.png

r16's final A database, cells coloured by unit.

What r15 and r16 do not show
============================

No run at cb0a703 has started from an empty build folder, so the late steps have not met a placement other than
r12's and r15's. The east root net's route below the south-east SRAM (above) is left as it is. B was not run on
r15's or r16's A database.
