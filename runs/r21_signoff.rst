=====================================================
r21: both levels on the repaired RTL
=====================================================

Run r21 lays out A again from the RTL of 4f4978b (the profile start and port-reset repairs, rows LR-1 to LR-3 of
the design review), makes B's ECO on that A, and signs off both levels. It is ``make signoff NUM_CORES=12
ECO_CORES=10`` in a fresh clone of 4f4978b with an empty build folder, started 15:41:36 UTC.

The bench and four-state tests for the new RTL landed while it ran, so the clone was brought to d77af77 by a pull
at 16:40 UTC, during detailed routing. d77af77 changes ``tb/``, ``tests/``, ``model/make_cases.py``, the four-state
script, the documents and the bench list in ``design.json``, and no other stage input. The design.json change
made the next make invocations digest synthesis anew: A's views step and B's ECO, which ``make signoff`` starts
side by side once A's GDS exists, both ran synthesis again at 16:55 UTC. Synthesis gave a netlist byte for byte
equal to the first one (checked beforehand on a scratch build), so the floorplan stamp and everything after it stood,
but the two syntheses shared one log folder and B's stopped on it (``mv: cannot stat .../1_synth.tmp.log``). We
stopped the run at 16:57 UTC during A's views and started the same ``make signoff`` again in the same clone at
d77af77 (r21b). Its build step found every A stage up to date by the content stamps (1 s), and it ran A's views,
sign-off and own scripts, with B's ECO beside them.

So A's database is one make from an empty build folder, and both sign-offs and every own script come from one
``make signoff`` of both levels on that build. The race between the two make invocations over a stage whose inputs
change while a run is going is a weakness of ``scripts/signoff.sh``, which a run whose checkout does not change never
meets.

r21b passed every A step (below) and stopped in B's ECO at 18:03 UTC: ``Error: the ECO leaves 0 routing and 1
antenna violations`` (section B's first ECO). ad7e571 lets the ECO's antenna rounds go on, and r21c is the same
``make signoff`` again in the same clone at ad7e571, started at about 18:16 UTC, which ran A's steps once more on the same
database and B's ECO anew.

A build
=======

=========================== ====================================================================== ===========
Stage                       Result                                                                 Ends (UTC)
=========================== ====================================================================== ===========
Synthesis                   44,691 cells by sign-off's count (44,537 before the RTL change), 44 s   15:42
Floorplan, placement        detailed placement moved a cell 149.5 um (FLW-0920)                    15:50
Clock tree                  2,007 sinks, 939 leaves, 162 branches; 12 quarters and 35 taps after   15:52
                            splitting; post-tree repair moved a cell 12.8 um (FLW-0920)
Global route                no overflow (20.6% of the capacity used); repair moved a cell 23.0 um  15:57
Detailed route              40 min 29 s at twelve threads; antenna rounds 1,869, 213, 39, 16 and   16:37
                            9 diodes
Routed repair               0 slews before and after; 20 cells moved, longest 3.3 um               16:46
Final stage                 clock balance 0.953 -> 0.547 ns (below); clock balance moved a cell    16:52
                            12.0 um (FLW-0920)
Report, GDS                                                                                        16:55
=========================== ====================================================================== ===========

This machine routes about twice as fast as the one of runs r15 to r18 (r15: 84 minutes of detailed routing at
twelve threads), so A's build took 1 h 14 min.

The final stage's balance, from ``6_1_fill.log``::

    Clock balance on the routed database: clk 2.474 to 3.427 ns, skew 0.953 ns, hold 0.058 ns, setup 0.160 ns
    Clock balance: no trunk cell left to step up above the latest pin u_surv_sram/u_macro/clk1
    Clock balance: 5 late steps, clk 2.474 to 3.264 ns, skew 0.790 ns, hold 0.058 ns
    Clock balance: 5 branches stepped, clk 2.616 to 3.264 ns, skew 0.648 ns, hold 0.058 ns
    Clock balance: 38 leaf steps kept, 48 cells stepped or added in all, clk 2.717 to 3.264 ns, skew 0.547 ns, hold 0.058 ns, setup 0.306 ns
    Clock balance: 74 nets routed again

The balance of df9cab7 closed this placement's clock on its own: the late steps took the latest arrival from 3.427
to 3.264 ns, and branch and leaf steps the skew to 0.547 ns.

A sign-off
==========

Views passed (113 s). ``signoff run signoff/camaqua_irr.toml`` on the final database, 16:59 to 17:20 UTC::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  gatesim      24 of 24 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  rtl          7 of 7 items passed, 446 s
    PASS  lvs          11 of 11 items passed, 745 s
    PASS  drc          3 of 3 items passed, 1269 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.306 ns at ss (func), from ``u_trellis/metric[0][0]`` to ``u_trellis/metric[3][4]`` in the
trellis's add-compare-select loop; hold +0.059 ns at ff; port register band 0.275 ns; tt clock-pin slew 133.8 ps;
power 110.1 mW on the workload (SRAMs 62.7 mW); IR drop 0.0355%; 44,691 synthesized and 51,317 placed cells, cell
area 339,598 um2; utilization 47.96%; DRC 0, LVS matched; mutants 29 of 30 and 20 of 20; 1,048 cycles per profile,
first point in 12.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
views               pass     database, GDS, netlist, abstract, Liberty and SPEF per corner, SDC per mode
signoff             pass     ``SIGNOFF PASS camaqua_irr``, 28 passed
scan                pass     8 chains of 418 to 506 flops shift their patterns
fourstate           pass     no control output unknown after reset, every one 0 in reset once taken (16 of 16)
clock               pass     clk at ss: insertion 3.281 ns, skew 0.567 ns, func and shift; tt 1.825 / 0.322 ns;
                             ff 1.191 / 0.209 ns; ctrl_clk ss 3.256 / 0.409 ns
hold                pass     0.72% of the standard-cell area (242 hold buffers)
floorplan           pass     the final database against the floorplan and scan targets
=================== ======== ==================================================================================

The longest chain has 506 flops (chain 7, on ``ctrl_clk``), two more than before: the two flops that bring the core
reset into the control domain after its synchronizer.

B's first ECO (r21b)
====================

The ECO (``eco/eco.tcl`` of d77af77) on r21's A database, 16:57 to 18:03 UTC at ten threads. From ``6_0_eco.log``::

    Before ECO: 625 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    ECO cells added, resized or moved: 757
    Rerouted nets: 2236

The antenna rounds after the reroute found 85, 9 and 2 nets (124, 23 and 14 diodes) and stopped at their limit of
three with 2 nets left. The routed check's extraction found pins over 1.0 ns (``u_trellis/_15565_/Y`` at 1.03 ns
among them); one pass put a cell back and ``score_center_rows[32]`` got a buffer of its own, 16 cells changed and 47
nets were routed again. Its own antenna rounds found 4, 3 and 1 nets (14, 17 and 11 diodes) and again stopped at
three::

    After routed round 1: 0 slew and 0 capacitance violations
    worst slack max 0.54
    worst slack min 0.03
    Error: the ECO leaves 0 routing and 1 antenna violations

The net left is ``u_row_sram_5/net8057``, from the repair buffer ``u_row_sram_5/wire8066`` (buf_16) into ``din0[2]``
of the SRAM. A routed it with 463 um of met2 and 21 um of met4 and 4 diodes; after the ECO's incremental route it ran
464 um of met4 into the pin. We did not look into why the router changed its layer. Against the SRAM pin's 0.06 um2 of gate,
from ``6_0_eco_antennas.log``::

    Net: u_row_sram_5/net8057
      Pin:   u_row_sram_5/u_macro/din0[2] (sky130_sram_1kbyte_1rw1r_8x1024_8)
        Layer: met4
          Partial area ratio: 12419.07
          Required ratio: 7329.32 (Side area) (VIOLATED)

Each diode raises the required ratio, so the net needed more diodes, not another cause. Trial t26 ran the same rounds
on the failed database (``6_0_eco_failed.odb``, fill removed): 1, 1 and then 0 nets after rounds of 11, 11 and 8
diodes, 49 on the net in all. ad7e571 lets both of the ECO's antenna loops go on while nets remain, at most eight
rounds each.

B's ECO (r21c)
==============

The ECO of ad7e571 on the same A database, 18:16 to 19:45 UTC at ten threads, beside A's sign-off and scripts and,
from 18:45, the landing checks and A's release bars. Its repair is r21b's to the cell (625 slews before, 757 cells
added, resized or moved, 2,236 nets rerouted, worst hold slack 0.029 ns after legalizing). Detailed routing took
19 minutes. The antenna rounds now went on past the third:

======= ============================= ================
Round   Nets over the rule before it  Diodes inserted
======= ============================= ================
1       85                            124
2       9                             23
3       2                             14
4 to 8  2, 2, 1, 1, 1                 12, 15, 11, 11, 11
after   1                             --
======= ============================= ================

The net left after eight rounds was ``u_row_sram_5/net8057`` again, with 41 diodes and a required ratio of 11,155
against its 12,419 (read with ``check_antennas`` on ``6_0_eco_routed_start.odb``). The routed check then found 14
pins over 1.0 ns (worst 1.09 ns, ``u_neighbor_scorer`` and ``u_window`` nets); one pass put a cell back,
``score_center_rows[32]`` got a buffer of its own, 16 cells changed and 47 nets were routed again, and its antenna
rounds took 2, then 1 and then no nets (9 and 2 diodes)::

    After routed round 1: 0 slew and 0 capacitance violations
    worst slack max 0.54
    worst slack min 0.03
    [INFO ANT-0002] Found 0 net violations.

So the net that stopped r21b needed about 50 diodes, as in trial t26, and the ECO ended clean.

Own checks on the B database (``b_moves``, ``b_cases``)::

    FIGURE eco_start_cells 51317
    FIGURE eco_cells_added 327
    FIGURE eco_cells_resized 678
    FIGURE eco_cells_moved 289
    FIGURE eco_touched_percent 1.96
    FIGURE eco_largest_move_um 9.660
    PASS: 1.96% of standard cells touched, largest move 9.660 um
    PASS: power grid unchanged (2 special nets, 187450 shapes)

The 327 added cells are antenna diodes (232, by the rounds' own counts) and repair buffers (the other 95). Each
planted-fault case failed its check as it should.

Sign-off of both levels (r21c)
==============================

r21c ran from about 18:16 to 20:09 UTC and ended ``17 passed, 0 failed``. A's steps gave the figures of r21b above, to the
last digit but the simulation time (its database had not changed). B's views passed (119 s), and B's abstract LEF
equals A's byte for byte. ``signoff run signoff/camaqua_irr_b.toml``, 19:49 to 20:08 UTC::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS camaqua_irr_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

B's figures: setup +0.540 ns at ss (func), hold +0.029 ns at ff with 60 ps, worst data-net transition 0.351 ns at ss
(``u_row_sram_5/u_macro/addr0[6]``, against 1.0 ns), port register band 0.276 ns, tt clock-pin slew 136.3 ps, power
110.2 mW, IR drop 0.0355%, 51,644 placed cells, cell area 343,523 um2. Both levels' ``rtl`` checks note that 24 of
10,738 compare points (``u_branch_metric.shape_q1``) rest on 20,000 random cycles; the rest are proved.

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
b_moves             pass     1.96% of standard cells touched, largest move 9.660 um; grid unchanged
b_cases             pass     every planted fault fails its check
b_views             pass     database, GDS, netlist, abstract, Liberty and SPEF per corner, SDC per mode
b_signoff           pass     ``SIGNOFF PASS camaqua_irr_b``, 29 passed
b_scan              pass     8 chains of 418 to 506 flops (3,433) shift their patterns, no mismatch
b_fourstate         pass     no control output unknown after reset, every one 0 in reset once taken (16 of 16)
b_clock             pass     clk at ss: insertion 3.275 ns, skew 0.565 ns, func and shift; tt 1.826 / 0.328 ns;
                             ff 1.191 / 0.212 ns; ctrl_clk ss 3.263 / 0.405 ns
b_hold              pass     0.71% of the standard-cell area (242 hold buffers)
=================== ======== ==================================================================================

Release bars
============

``signoff run CONFIG --release -D flow=AREA`` for each level, the command that ``make release`` runs (``-j 4`` for A,
``-j 8`` for B), on r21c's databases. A: ``SIGNOFF PASS camaqua_irr``, 29 passed (19:00 to 19:34 UTC, beside B's
ECO). B: ``SIGNOFF PASS camaqua_irr_b``, 30 passed (20:10 to 20:34 UTC).

Pictures: ``r21_units.png`` (A) and ``r21c_b_units.png`` (B), cells coloured by unit.

.. image:: r21_units.png

.. image:: r21c_b_units.png
