=====================================================
r12: make signoff from a clean clone of ba4f1b7
=====================================================

Run r12 is ``make signoff NUM_CORES=14 ECO_CORES=8`` (both levels, the default ``LEVELS="a b"``) in a fresh clone
of commit ba4f1b7 with an empty build folder, started at 03:20 UTC. ba4f1b7 carries the new trunk (record c9), the
routed repair that estimates its new nets (record q1) and antenna rounds at the rule's own ratios in the routed
repair, the final stage and the ECO (d53f9be). It is the fourth attempt at one ``make signoff`` in one piece, after
r8, r10 and r11. Beside it ran run e8 (the B ECO on q1's database, four threads, until 06:55 UTC), B's sign-off of
e8 (06:56 to 07:49), trial e8a and its B steps (07:58 to 09:31), and the release runs of record v2 (07:34 to 09:18).

A build
=======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis to placement          longest legalization move 139.5 um (FLW-0920); legalized HPWL       18 min
                                1,917,247 um
Clock tree                      2,002 sinks, 936 leaves, 158 branches, 31 taps after splitting;     5 min
                                two near roots
Global route                    no overflow (met4 12.06% used); 21 guides of 7 trunk nets lifted    8 min
                                (1,221 um), no trunk net over 50 um of met1 or met2 after it
Detailed route                  clean after 64 passes and five antenna rounds of the flow's route   153 min
                                step (767, 46, 8, 5 and 3 nets: 1,960, 177, 37, 41 and 32 diodes)
Repair on the routed database   before: 2 slews, 1 capacitance, setup +0.06 ns, hold +0.01 ns at    27 min
                                its extraction; one detoured net in u_registers (130 um for pins
                                52 um apart) routed again; round 1: 5 resized, 1 buffer, 1 hold
                                buffer, 8 cells moved (3.3 um at most), 38 nets routed again; one
                                antenna round at the rule's ratios (5 nets, 17 diodes, then none);
                                round 2: 0 slews, 0 capacitances, setup +0.05 ns, hold +0.06 ns
Final stage                     clock balance: clk 2.355 to 3.067 ns (skew 0.712 ns) at ss, 6       9 min
                                branches stepped to 0.651 ns, then stopped (below); 10 nets
                                routed again, no antenna net; fill, report, GDS
=============================== =================================================================== ==========

The A build ended at 07:00 UTC (13,197 s). At 14 threads detailed routing took 153 minutes against r11's 128 at
eight: its five antenna rounds each rerouted the changed nets, and the late passes use few threads.

The clock balance
=================

r12's placement differs from r10's and r11's (legalized HPWL 1,917,247 um against 1,913,880 and 1,909,634 um), and
its tree came out wider after routing: 0.712 ns at ss at the repair's extraction, where trial q1 (on r10's
placement) had 0.600 ns. The final
stage's balance stepped six branches and stopped at 0.651 ns::

    Clock balance on the routed database: clk 2.355 to 3.067 ns, skew 0.712 ns, hold 0.055 ns
    Clock balance: clock_branch_115 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.691 ns, hold 0.055 ns
    ...
    Clock balance: clock_branch_3 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.651 ns, hold 0.055 ns
    Clock balance: clock_branch_0 to sky130_fd_sc_hd__clkdlybuf4s15_2 taken back (skew 0.659 ns, latest 3.067 ns, hold 0.055 ns)
    Clock balance: 6 branches stepped, clk 2.416 to 3.067 ns, skew 0.651 ns, hold 0.055 ns

Cause of the stop: the delay buffer loads its parent net less than the clkbuf that it replaces, so the step at
clock_branch_0 sped up a sibling branch, whose pin became the earliest at 8 ps less. The rule took the step back
because the skew rose, closed the branch, and, since the earliest pin was still under it, ended.

Trial t18 (the final stage's balance alone, on r12's repaired database and its extraction, in a folder of its own):
a step may raise the skew by up to 10 ps for the next step to take the sibling, a branch that is taken back is
closed and the next step goes to the earliest pin under an open branch, and the steps after the smallest skew are
undone. It stepped 12 branches and reached 0.629 ns::

    Clock balance: clock_branch_0 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.659 ns, hold 0.055 ns
    Clock balance: clock_branch_2 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.647 ns, hold 0.055 ns
    ...
    Clock balance: clock_branch_12 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.629 ns, hold 0.055 ns
    Clock balance: clock_branch_105 to sky130_fd_sc_hd__clkdlybuf4s15_2 taken back (skew 0.705 ns, latest 3.148 ns, hold 0.055 ns)
    Clock balance: 12 branches stepped, clk 2.438 to 3.067 ns, skew 0.629 ns, hold 0.055 ns

The earliest pin (2.438 ns) is then under clock_branch_105, whose own pins reach the late end of the window: its step
moved the latest pin from 3.067 to 3.148 ns. A branch buffer cannot close that; it needs the leaves below the branch
stepped apart, or a tree whose branches do not span the window. t18's rule is in the flow since 171b459; no full
final stage has run with it.

A sign-off
==========

Views passed (230 s). ``signoff run signoff/camaqua_irr.toml`` on the final database, 07:04 to 07:51 UTC::

    PASS  electrical   19 of 19 items passed, 597 s
    PASS  slack        45 of 45 items passed, 598 s
    PASS  clocks       16 of 16 items passed, 788 s
    PASS  lvs          11 of 11 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 2798 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has no locked copy to compare with in a fresh clone outside the project's workspace, so it is not
applicable there. Figures: setup +0.035 ns at ss (func), hold +0.055 ns at ff, port register band 0.304 ns, tt
clock-pin slew 128.6 ps, power 109.7 mW, IR drop 0.0355%, 51,009 placed cells, wire 2,303,006 um, DRC 0, mutants
29 of 30 and 19 of 20.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops shift their patterns
fourstate           pass     no control output unknown after reset
clock               FAIL     clk at ss: insertion 3.067 ns, skew 0.651 ns (over 0.6 ns), func and shift; tt
                             1.711 / 0.360 ns, ff 1.124 / 0.237 ns; ctrl_clk ss 2.983 / 0.320 ns
hold                pass     0.30% of the standard-cell area (100 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A passes the sign-off command in one piece from a clean checkout for the first time, and misses one own target,
clk skew at ss, by 51 ps, for the cause given above. It stands in ``signoff/pending`` as project row
``a_clock_skew_r12``.

.. image:: r12_units.png

r12's final A database, cells coloured by unit.

B
=

B's ECO (ba4f1b7's script, without the routed check that 31678b0 added) started beside A's sign-off at 07:00 UTC
with eight threads and wrote B's database at 09:13::

    Before ECO: 819 slew and 0 capacitance violations
    worst slack max 0.03
    worst slack min 0.04
    After repair: 0 slew and 0 capacitance violations
    worst slack max 0.73
    worst slack min 0.04
    ECO cells added, resized or moved: 754
    Rerouted nets: 2180
    [INFO ANT-0002] Found 64 net violations.
    [INFO GRT-0015] Inserted 90 diodes.
    [INFO ANT-0002] Found 6 net violations.
    [INFO GRT-0015] Inserted 15 diodes.
    [INFO ANT-0002] Found 0 net violations.

B's moves check passed (1.68% touched, 859 of 51,009, largest move 9.120 um, grid unchanged), its planted-fault
cases and views passed. B's sign-off::

    FAIL  electrical   17 of 19 items passed, 278 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst u_registers/_2689_/C1 1.147 ns (at most 1), u_registers/_2688_/Y 1.147 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 13 pins over; worst u_registers/_2689_/C1 1.147 ns (at most 1), u_registers/_2688_/Y 1.147 ns (at most 1)
    PASS  slack        45 of 45 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          11 of 11 items passed

    SIGNOFF FAIL camaqua_irr_b (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Every other check passed: equivalence, frozen, DRC, LVS, antennas, setup +0.555 ns at ss, hold +0.033 ns at ff with
60 ps, port band 0.303 ns, tt clock-pin slew 127.4 ps, power 109.8 mW. The 13 pins are register-file nets, the same
kind and the same cause as run e8's 19 (record e8): the ECO of ba4f1b7 judges its nets before routing only. The
routed check of 31678b0 and 9a87531, which closed e8's 19 pins in trial e8a, has not run on r12's database. B's
scan, four-state and hold-buffer (0.29%) scripts passed; its clock report failed, as A's tree is frozen: clk skew
0.659 ns at ss (insertion 3.072 ns), 0.354 ns at tt, 0.235 ns at ff.

Verdict of r12
==============

``make signoff`` ended at 10:10 UTC, 6 h 50 min after the start::

    missed: clock b_signoff b_clock
    14 passed, 3 failed

A: ``SIGNOFF PASS`` in one piece, clk skew at ss 0.651 ns over the 0.6 ns target (pending row
``a_clock_skew_r12``). B: ``SIGNOFF FAIL`` on 13 slews up to 1.147 ns, which the ECO's routed check addresses, and
the same skew through the frozen tree. The signed-off and released levels remain q1 (A) and e8 with e8a (B).
