===========================================
e8: the B ECO and B's sign-off on q1's A
===========================================

Run e8 is the B stepping's ECO at commit d53f9be's ``eco/eco.tcl`` (every antenna round at the rule's own ratios),
on the A database of trial q1 (record q1, ``SIGNOFF PASS`` at 42fbfca), followed by B's steps of ``make signoff``.
It ran in q1's folder (clone of ad6d6a0 with d53f9be's ECO script and the pending list of 2500798 in its working
tree): ``make -f eco/eco.mk eco-final ECO_CORES=4`` from 03:21 to 06:55 UTC, beside run r12's A build at 14
threads, then ``LEVELS=b make signoff`` from 06:56 UTC. The ECO script is the same as at the final commit, and the
ECO's other inputs (``eco/``, ``flow/config.mk``, ``flow/place.mk``, ``flow/layer_rc.tcl``, ``flow/padding.tcl``)
are unchanged from ad6d6a0 to the final commit.

ECO
===

The repair gave what run e6 gave on the same database (record e6)::

    Before ECO: 849 slew and 0 capacitance violations
    worst slack max 0.41
    worst slack min 0.06
    After repair round 1: 0 slew and 0 capacitance violations
    worst slack max 0.62
    worst slack min 0.06
    After repair: 0 slew and 0 capacitance violations
    ECO cells added, resized or moved: 722
    Rerouted nets: 2050

Detailed routing of the 2,050 nets then went from 27,035 violations in its first pass to none (75 minutes at four
threads). Each antenna round repaired at the rule's own ratios and was followed by a detailed route of the nets it
changed:

======= ============================= ================ ============================
Round   Nets over the rule before it  Diodes inserted  Detailed route after it
======= ============================= ================ ============================
1       69                            109              clean, 33 min
2       5                             6                clean, 36 min
3       1                             1                clean, 14 min
after   0                             --               --
======= ============================= ================ ============================

In e6 the second round, still at the 30% margin, had inserted 1,303 diodes for the same five nets.

Own checks on the B database (``b_moves``, ``b_cases``)::

    FIGURE eco_start_cells 51158
    FIGURE eco_cells_added 204
    FIGURE eco_cells_resized 634
    FIGURE eco_cells_moved 248
    FIGURE eco_cells_touched 838
    FIGURE eco_touched_percent 1.64
    FIGURE eco_largest_move_um 9.620
    PASS: 1.64% of standard cells touched, largest move 9.620 um
    PASS: power grid unchanged (2 special nets, 187450 shapes)

The 204 added cells are 88 repair and hold buffers and 116 antenna diodes. Each planted-fault case failed its check
as it should (``b_cases`` passed).

B's sign-off
============

``LEVELS=b make signoff`` in q1's folder (A's build step found every stage up to date; the ECO was already there),
06:56 to 07:41 UTC with the A build and sign-off of run r12 and the routed-check trial e8a beside it. B's views
passed. ``signoff run signoff/camaqua_irr_b.toml``::

    FAIL  electrical   17 of 19 items passed, 435 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst u_registers/_3202_/A1 1.082 ns (at most 1), u_registers/_3980_/A1 1.082 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 19 pins over; worst u_registers/_3202_/A1 1.082 ns (at most 1), u_registers/_3980_/A1 1.082 ns (at most 1)
    PASS  slack        45 of 45 items passed, 441 s
    PASS  frozen       7 of 7 items passed, 518 s
    PASS  lvs          11 of 11 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 2517 s
    SIGNOFF FAIL camaqua_irr_b (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Every other check passed: equivalence with the RTL, frozen (pins, pin order, outline, clock tree, logic), DRC, LVS,
antennas, setup +0.640 ns at ss, hold +0.066 ns at ff with 60 ps, port register band 0.250 ns, tt clock-pin slew
128.6 ps, gate simulation, power 110.2 mW, IR drop 0.0355%.

Cause of the miss
=================

The 19 pins are on four register-file nets (u_registers/net6246, a buf_4 into six loads, 0.2148 pF in A's sign-off
extraction and 0.2200 pF in B's, is the worst at 1.082 ns) and a few neighbor-scorer and window nets at 1.01 to
1.02 ns. The ECO judged them before routing, where it left no slew; it did not extract the database once routed.
Extracting e8's B database the way the ECO does (the kit's rules per corner and cut resistances) gives the same 19
pins, so the ECO's own extraction sees them once it is run after routing::

    After routing: 19 slew and 0 capacitance violations
    worst slack max 0.64
    worst slack min 0.07

The ECO now ends with a routed check (``eco/eco_routed.tcl``): it extracts the routed database in a session of its
own, repairs what is left with a 10% margin, legalizes the changed cells with every other cell locked, puts back a
resized cell of A that the placer takes over 10 um from its place, routes the changed nets again and repeats the
antenna rounds, at most twice. Trial e8a ran that check alone on e8's database (below).

e8a: the routed check on e8's database
======================================

Trial e8a runs ``eco/eco_routed.tcl`` of 9a87531 alone on e8's B database, in a folder of its own in q1's clone
(``build/flow_b8a``, whose start database is a copy of q1's A database, so that B's own checks and the frozen check
compare with A), six threads, 07:58 to 08:29 UTC. A wrapper (not in the repository: it only loads e8's database, reads
A's cells from a session of its own and writes the database as the ECO does) sources the same file as the ECO.
Its first attempt, with 31678b0's version of the check, put two resized cells back at their place in A without their
orientation; the final report then stopped on a flop whose supply pins missed the rails (PSM-0069), and 9a87531 puts
the orientation back as well::

    After routing: 19 slew and 0 capacitance violations
    worst slack max 0.64
    worst slack min 0.07
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
    Routed round 1: 2 cells put back over 10 um from their place in A
    Routed round 1: 9 cells changed, 27 nets routed again
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    After routed round 1: 0 slew and 0 capacitance violations
    worst slack max 0.64
    worst slack min 0.07

The 27 nets routed clean in 12.5 minutes without pin access (369 violations in the first pass, none in the last),
the one antenna net took one diode, and the routed extraction then found no slew and no capacitance violation.

B's steps on e8a's database
---------------------------

``LEVELS=b make signoff ECO_BUILD=build/flow_b8a`` in q1's clone, 08:29 to 09:31 UTC (the final report and GDS of
the ECO, then B's steps), ended ``10 passed, 0 failed``::

    PASS: 1.66% of standard cells touched, largest move 9.620 um
    PASS: power grid unchanged (2 special nets, 187450 shapes)
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          11 of 11 items passed, 1638 s
    SIGNOFF PASS camaqua_irr_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS: every chain shifts its pattern through 418,419,418,418,418,419,418,504 flops
    PASS: clock report, insertion and skew within 3.5 ns and 0.6 ns everywhere
    PASS: hold buffers take 0.56% of the standard-cell area

Figures: setup +0.640 ns at ss, hold +0.066 ns at ff with 60 ps, port register band 0.250 ns, tt clock-pin slew
128.6 ps, power 110.2 mW, IR drop 0.0355%, 51,364 placed cells; clk insertion and skew 3.050 / 0.511 ns at ss,
1.694 / 0.292 ns at tt, 1.120 / 0.207 ns at ff; ctrl_clk 2.956 / 0.297 ns at ss; 190 hold buffers. The ECO added
89 buffers and 117 diodes, resized 642 cells and moved 251 (848 of A's 51,158, 1.66%). B's abstract LEF equals q1's
A abstract apart from the block's name. The release run of B (record v2) passed as well.

What e8 and e8a show
====================

- The ECO at the rule's antenna ratios stays well inside the 4% budget (1.64% with its antenna rounds, against over
  4% at the 30% margin in e6).
- Repair judged before routing is not enough for B's 1.0 ns limit: 19 pins came out over it after routing. The
  routed check closes them in one round on e8's database.
- B is signed off in two pieces (e8's ECO in q1's clone, e8a's routed check at 9a87531). The ECO as committed, with
  the routed check inside it, has not run from A in one piece.
