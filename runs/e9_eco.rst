=====================================================
e9: B in one piece, the whole ECO on run r16's A
=====================================================

Run e9 is ``LEVELS=b make signoff NUM_CORES=14 ECO_CORES=12`` in the clone of run r16 (record r15 and r16), brought
to cba2b4e by a pull. Between cb0a703, at which r16's A was built, and cba2b4e only documents and records changed,
so the build step found A's stages up to date by their content stamps (2 s) and make ran B's ECO
(``eco/eco.tcl`` with its routed check ``eco/eco_routed.tcl`` of 4b4d362) on r16's routed A database, then B's
views, ``signoff run signoff/camaqua_irr_b.toml`` and B's own scripts. Started 22:59 UTC, ended 01:59:43 UTC (3 h 0
min), ``10 passed, 0 failed``. This is the first run of the whole ECO, routed check included, from an A database in
one piece; the B of release 1.0 was made in two (run e8's ECO and trial e8a's routed check, record e8).

Run r17 (A from an empty build folder, record r17) ran beside it at eight threads from 23:00 UTC.

ECO
===

From ``6_0_eco.log``. The ECO extracts A's routed database at each corner and judges it with B's limits::

    Before ECO: 742 slew and 0 capacitance violations
    worst slack max 0.42
    worst slack min 0.04
    [INFO RSZ-0034] Found 699 slew violations.
    [INFO RSZ-0039] Resized 663 instances.
    [INFO RSZ-0038] Inserted 71 buffers in 175 nets.
    [INFO RSZ-0033] No hold violations found.
    After repair round 1: 0 slew and 0 capacitance violations
    Round 1: 10 resized cells over 10 um from their place
    After legalizing: 0 slew and 0 capacitance violations, worst hold slack 0.037 ns
    After repair round 2: 0 slew and 0 capacitance violations
    Round 2: 1 resized cells over 10 um from their place
    After repair round 3: 0 slew and 0 capacitance violations
    Round 3: 0 resized cells over 10 um from their place
    After repair: 0 slew and 0 capacitance violations
    ECO cells added, resized or moved: 730
    Rerouted nets: 2111

Hold needed no repair: A's worst hold slack at ff was +0.057 ns with 40 ps (r16's sign-off), +0.04 ns with B's
60 ps at the ECO's own extraction, so the ECO's work is the 1.0 ns transition limit.

Detailed routing of the 2,111 nets took 51 minutes (25,980 violations in the first pass, none in the last). The
antenna rounds, each at the rule's own ratios and followed by a detailed route of the nets it changed:

======= ============================= ================ ============================
Round   Nets over the rule before it  Diodes inserted  Detailed route after it
======= ============================= ================ ============================
1       76                            145              clean, 22 min
2       4                             17               clean, 11 min
3       1                             11               clean, 2 min
after   0                             --               --
======= ============================= ================ ============================

The routed check then extracted the routed database in a session of its own::

    After routing: 3 slew and 0 capacitance violations
    worst slack max 0.57
    worst slack min 0.05
    g_shadow[3].value[23]$_DFF_P_/D                     1.00    1.01   -0.01 (VIOLATED)
    u_registers/g_bank[0].value[16]$_SDFF_PP0_/SCD      1.00    1.01   -0.01 (VIOLATED)
    u_registers/g_bank[3].value[23]$_SDFF_PP1_/Q        1.00    1.01   -0.01 (VIOLATED)
    Routed round 1, pass 1: 0 slew and 0 capacitance violations
    Routed round 1, pass 1: 1 cells put back over 10 um from their place in A
    Routed round 1, pass 2: 0 slew and 0 capacitance violations
    Routed round 1, pass 2: 0 cells put back over 10 um from their place in A
    Routed round 1: buffer eco_slew_1_08639 on applied_config[107] for 1 of 2 loads
    Routed round 1, after 1 buffers: 0 slew and 0 capacitance violations
    Routed round 1: 6 cells changed, 16 nets routed again
    [INFO GRT-0015] Inserted 2 diodes.
    After routed round 1: 0 slew and 0 capacitance violations
    worst slack max 0.57
    worst slack min 0.05

The first pass resized 6 cells; one of them, moved over 10 um in legalization, was put back and kept from resizing,
which left one pin over the limit, and its net (``applied_config[107]``, the same register-file net as in trial t21)
got a buf_4 of its own. The 16 nets routed clean in 12 minutes (373 violations in the first pass, none in the
last), one antenna round took 2 diodes and a 4-minute route, and the round's extraction found no slew and no
capacitance violation, so the check ended after one round. The whole ECO stage
(``make eco-final``, with fill, the final report and the GDS) took 2 h 15 min.

Own checks on the B database (``b_moves``, ``b_cases``)::

    FIGURE eco_start_cells 51208
    FIGURE eco_cells_added 253
    FIGURE eco_cells_removed 0
    FIGURE eco_cells_resized 658
    FIGURE eco_cells_moved 265
    FIGURE eco_cells_touched 911
    FIGURE eco_touched_percent 1.78
    FIGURE eco_largest_move_um 9.080
    PASS: 1.78% of standard cells touched, largest move 9.080 um
    PASS: power grid unchanged (2 special nets, 187450 shapes)

The 253 added cells are 78 repair buffers (71 and 6 in the repair rounds, 1 in the routed check; sign-off's frozen
check counts the same 78 as added cells) and 175 antenna diodes. Each planted-fault case failed its check as it
should (``b_cases`` passed).

B's sign-off
============

B's views passed (203 s); B's abstract LEF equals r16's A abstract line for line apart from the block's name
(compared on the two views in r16's clone). ``signoff run signoff/camaqua_irr_b.toml``, 01:19 to 01:54 UTC::

    PASS  equiv        6 of 6 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 282 s
    PASS  slack        45 of 45 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  frozen       7 of 7 items passed, 502 s
    PASS  lvs          11 of 11 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 2110 s
    SIGNOFF PASS camaqua_irr_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Figures: setup +0.576 ns at ss (func), hold +0.049 ns at ff with 60 ps, worst data-net transition 0.342 ns at ss
(``u_row_sram_5/u_macro/addr1[9]``, against 1.0 ns), port register band 0.276 ns, tt clock-pin slew 144.2 ps, power
107.9 mW, IR drop 0.0355%, 51,461 placed cells, cell area 338,426 um2; frozen: pins, pin order, outline, clock tree,
logic, met5 and via4 unchanged.

Equivalence with the RTL rests on two checks, with these notes from the log. ``equiv`` proved the final netlist equal
to the synthesized one (``compared only with scan_en = 0``; the scan outputs are not compared, and the scan flush
below covers the chains). ``rtl`` matched the final netlist to the RTL: ``not a full proof: 24 of 10735 compare
points rest on 20000 random cycles`` (``u_branch_metric.shape_q1[0][10]`` and 23 more), so 10,711 points are proved
and 24 are simulated. Release 1.0's levels carried the same note.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
b_moves             pass     1.78% of standard cells touched, largest move 9.080 um; grid unchanged
b_cases             pass     every planted fault fails its check
b_views             pass     database, GDS, netlist, abstract, Liberty and SPEF per corner, SDC per mode
b_signoff           pass     ``SIGNOFF PASS camaqua_irr_b``, 29 passed
b_scan              pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
b_fourstate         pass     no control output unknown after reset or nonzero during it
b_clock             pass     clk at ss: insertion 3.252 ns, skew 0.584 ns, func and shift; tt 1.795 / 0.327 ns;
                             ff 1.174 / 0.211 ns; ctrl_clk ss 3.088 / 0.304 ns
b_hold              pass     0.73% of the standard-cell area (247 hold buffers)
=================== ======== ==================================================================================

B keeps r16's tree (frozen), so its clock figures are r16's within a few ps: r16's A read 3.254 / 0.578 ns at ss.

Release bars
============

``signoff run signoff/camaqua_irr_b.toml --release -D flow=build/flow_b -j 8 --out build/release/camaqua_irr_b`` on
e9's B database, 02:14 to 02:49 UTC, beside run r17's own scripts and run r18::

    PASS  frozen       7 of 7 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 535 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS camaqua_irr_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared e9's figures with the rows that e9's own sign-off had written to ``runs/signoff.csv`` in
r16's clone, so it compared e9 with itself; those rows, with r16's A rows, are the committed ``runs/signoff.csv`` of
release 1.1. The lock check is not applicable in the clone, which has no locked limits beside it; ``signoff lock`` in
the working checkout gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

.. image:: e9_units.png

e9's B database, cells coloured by unit.

What e9 shows and does not show
===============================

- The ECO as committed (4b4d362's routed check inside it) runs from a routed A database to a signed-off B in one
  ``make``: 1.78% of the cells touched, largest move 9.080 um, every B target met.
- The routed check's own buffer, tried before only on r12's B database (trial t22), served here once.
- B rests on r16's A, whose stages up to the routed repair are run r15's (an empty build folder at c9ee2f8) and whose
  final stage is cb0a703's. No ``make signoff`` of both levels has run from an empty build folder at one commit
  since r12.
