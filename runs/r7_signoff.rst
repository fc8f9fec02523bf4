======================================================
r7 and r7a: make signoff with the routed clock balance
======================================================

Run r7 is ``make signoff`` in a fresh clone of commit 7dc7358 with an empty build folder, started at 03:46 UTC with
eight threads (the ECO at six). It was the first to build the routed repair's second round for detoured nets (run
rp2) and the clock roots at the band edge (run c7). The session that started it ended at 06:20, during the routed
repair, and ``make signoff`` ran again in the same folder at 06:40: the content stamps kept every finished stage,
and the repair ran again from its start. The build step then took 7,098 s, and the B ECO started beside A's
sign-off at 08:36.

Run r7a continues r7 at commit adfae7f, in a fresh clone whose build folder is a copy of r7's (``LEVELS=a make
signoff``). The content stamps kept every stage up to the routed repair, and the final stage ran again with the
changes that r7's verdict called for: the clock balance on the repaired database and further antenna rounds
(``flow/final_eco.tcl``, ``flow/clock_balance_routed.tcl``), and A's pending rows that r7 had made stale.

.. image:: r7a_units.png

r7a's final database coloured by unit (``scripts/unit_picture.py``): cell area 30.8% in the west third, 59.1% in the
middle and 10.1% in the east, 53,092 standard cells.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis, floorplan            44,537 cells; core 2,725.50 x 1,816.96 um at 45.94%; south pin gap   2 min
                                286.9 um
Placement                       longest legalization move 153.3 um (FLW-0920)                       12 min
Clock tree (roots at the band   balance window 2.717 to 3.433 ns at the placement estimate; 88       4 min
edge)                           diodes at trunk loads
Global route                    no overflow; 7 trunk nets partly on met1 or met2 (FLW-0922),        9 min
                                root_0 393 um and root_1 552 um of met1 and met2 guides
Detailed route                  clean; antenna rounds after it with 1,857, 218, 51, 40 and 19       108 min
                                diodes, each routed again
Repair on the routed database   before: 0 slews and 0 capacitances at its own extraction, setup     about 110
                                +0.20 ns, hold +0.06 ns; one round (16 resized, 2 buffers), 87      min
                                nets routed again, three antenna rounds (4, 24, 3 nets) left 1
Final (r7)                      fill, report, GDS                                                   6 min
Final (r7a)                     clock balance: 6 branches stepped, skew 0.739 to 0.559 ns at the    23 min
                                repair's extraction; 5 cells moved, longest 6.8 um; 9 nets routed
                                again; one antenna round (13 diodes), then none left
=============================== =================================================================== ==========

The routed repair's own displacement report gave one cell moved 20.0 um (a wire buffer, FLW-0920).

Sign-off of A in r7
===================

``signoff run signoff/camaqua_irr.toml -D flow=build/flow --out build/signoff/camaqua_irr --record`` (43 minutes,
beside the B ECO) ended ``SIGNOFF FAIL`` with 25 checks passed, among them DRC, LVS, setup (+0.244 ns at ss), hold
(+0.033 ns at ff), gate simulation, equivalence, power (110.0 mW) and IR drop (0.0355%). The lock check was not
applicable in the clone. ::

    FAIL  antenna      0 of 1 items passed, 261 s
            fail nets: 1 nets break an antenna rule: u_trellis/net8435 on met3 at u_trellis/_09336_/B (ratio 676.56, at most 400.00)
    FAIL  electrical   19 of 21 items passed, 398 s
            fail pending/slew/*/*: nothing fails under the pending row camaqua_irr:electrical:slew/*/*: remove the row
            fail pending/capacitance/*/*: nothing fails under the pending row camaqua_irr:electrical:capacitance/*/*: remove the row
    FAIL  clocks       16 of 17 items passed, 553 s
            fail pending/port_skew/*/ss_100C_1v60/clk: nothing fails under the pending row camaqua_irr:clocks:port_skew/*/ss_100C_1v60/clk: remove the row

The slew, capacitance and port register band misses of r6 are gone: the electrical and clocks checks failed only
because their pending rows had nothing left under them. The port register band came to 0.224 ns (r6: 0.591 ns) and
the clock-pin slew at tt to 128.6 ps. The one antenna net is 180 um of met3 from a buf_8 into a nand2_1, which the
routed repair's third and last antenna round left.

Own scripts in r7
=================

=================== ==================================================================================== =======
Step                Result                                                                               Verdict
=================== ==================================================================================== =======
scan                8 chains of 418 to 504 flops (3,432 in all) shift their pattern, no mismatch         pass
fourstate           2,202 edges, no control output unknown after reset or nonzero during it              pass
clock               clk 3.267 / 0.739 ns at ss, 1.820 / 0.426 at tt, 1.186 / 0.275 at ff (insertion /     fail
                    skew); ctrl_clk 3.283 / 0.308 at ss; both modes alike
hold                245 hold buffers, 0.71% of the standard-cell area                                    pass
floorplan           outline, utilization, aspect and pins                                                pass
=================== ==================================================================================== =======

Insertion now meets 3.5 ns at ss, and skew misses only at ss. The earliest pins were the clk0 pin of row SRAM 3
(2.528 ns at the repair's extraction) and the read registers of the same SRAM and a few branch-metric registers, all
behind lightly loaded branch buffers (fanout 1 to 3) that drive their leaves faster than the rest. The latest was
u_window/rows[0][13] at 3.267 ns.

Clock balance on the routed database
====================================

Downsizing those branches made them faster, not slower (the smaller input pin also speeds the tap above), so the
final stage steps the branch above the earliest clk pin up a ladder of clock delay buffers (clkdlybuf4s15_2,
clkdlybuf4s25_2, clkdlybuf4s50_2), one step at a time, with the repair's extracted parasitics at both corners. A
step stands only if skew falls, the latest pin does not move and hold keeps 30 ps. On r7's repaired database::

    Clock balance on the routed database: clk 2.528 to 3.267 ns, skew 0.739 ns, hold 0.054 ns
    Clock balance: clock_branch_114 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.687 ns, hold 0.054 ns
    Clock balance: clock_branch_97 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.673 ns, hold 0.054 ns
    Clock balance: clock_branch_93 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.665 ns, hold 0.054 ns
    Clock balance: clock_branch_96 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.644 ns, hold 0.054 ns
    Clock balance: clock_branch_117 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.605 ns, hold 0.054 ns
    Clock balance: clock_branch_114 to sky130_fd_sc_hd__clkdlybuf4s25_2, skew 0.590 ns, hold 0.054 ns
    Clock balance: clock_branch_112 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.559 ns, hold 0.054 ns
    Clock balance: clock_branch_45 to sky130_fd_sc_hd__clkdlybuf4s15_2 taken back (skew 0.607 ns, latest 3.315 ns, hold 0.016 ns)
    Clock balance: 6 branches stepped, clk 2.708 to 3.267 ns, skew 0.559 ns, hold 0.054 ns

Two earlier attempts at the final stage stopped on script errors: the fill step's session had dropped the flow's
fill cell list (it now keeps the flow's variables), and ORFS sources the hook inside a procedure, where the sink
list was not shared. The first of them had already shown the antenna rounds at work: one round with 13 diodes left
no antenna net. The next attempt called pin_access ahead of the incremental global route, as the ECO does for new
cells. The detailed router then took the untouched wires as broken (27,471 violations after its first pass for 9
rerouted nets), and the attempt was stopped. Without it the same 9 nets routed clean in four passes.

Sign-off of A in r7a
====================

``signoff run signoff/camaqua_irr.toml -D flow=build/flow --out build/signoff/camaqua_irr --record`` (42 minutes,
beside the B ECO of r7) ended ``SIGNOFF PASS`` with 28 checks passed. The lock check was not applicable in the clone;
``signoff lock`` in the working checkout passes. ::

    PASS  antenna      1 of 1 items passed, 237 s
    PASS  electrical   19 of 19 items passed, 300 s
    PASS  slack        45 of 45 items passed, 302 s
    PASS  gatesim      20 of 20 items passed, 408 s
    PASS  clocks       16 of 16 items passed, 489 s
    PASS  lvs          11 of 11 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 2499 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=================================== ==================================================================
Figure                              r7a
=================================== ==================================================================
Setup at ss_100C_1v60, func         +0.241 ns
Hold at ff_n40C_1v95, func          +0.033 ns
Port register band, clk             0.226 ns at ss (mean 2.868 ns), 0.141 at tt, 0.093 at ff
Clock-pin slew at tt                128.6 ps at u_history/slot[0][49]
Power on the workload               110.0 mW, of which SRAMs 62.7 mW
IR drop                             0.0355% per rail
Placed cells                        53,092 (43,547 logic cells); cell area 344,071 um2, 48.0%
DRC                                 0 violations
=================================== ==================================================================

The run renewed A's rows of ``runs/signoff.csv``. It used the bench of commit 31882a1, which adds the ninth reset
phase of run f2; bench, coverage and mutants pass with it.

Own scripts in r7a
==================

``LEVELS=a make signoff`` ended ``8 passed, 0 failed``.

=================== ==================================================================================== =======
Step                Result                                                                               Verdict
=================== ==================================================================================== =======
views               database, GDS, netlist, abstract, SPEF and Liberty for each corner, SDC of each mode  pass
scan                8 chains of 418 to 504 flops (3,432 in all) shift their pattern, no mismatch         pass
fourstate           2,202 edges, no control output unknown after reset or nonzero during it              pass
clock               clk 3.267 / 0.559 ns at ss, 1.820 / 0.356 at tt, 1.186 / 0.242 at ff (insertion /     pass
                    skew); ctrl_clk 3.283 / 0.308 at ss, 1.821 / 0.180 at tt, 1.210 / 0.123 at ff
hold                245 hold buffers, 0.71% of the standard-cell area                                    pass
floorplan           outline, utilization, aspect and pins of the final database                          pass
=================== ==================================================================================== =======

The skew at ss with the views' SPEF equals the final stage's figure at the repair's extraction (0.559 ns).

What r7a does not show
======================

A passes in two pieces rather than one: r7 built every stage up to the routed repair from a clean clone, and r7a
took those stages over by content stamp and built the final stage, the views, the sign-off and the scripts at
adfae7f. The inputs of the stages it took over are the same at both commits, so a clean build at adfae7f runs the
same steps at the same thread count, but that build has not been run. The B ECO of r7 started from r7's final
database, before the clock balance and the antenna round, so B's tree is not r7a's (record e3).
