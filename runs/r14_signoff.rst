==================================================================
r13 and r14: make signoff with leaf steps in the clock balance
==================================================================

Runs r13 and r14 are ``make signoff NUM_CORES=14 ECO_CORES=8`` (both levels) in a clone of the project with a copy of
run r12's A build folder (``build/flow``; r12 built it from an empty folder at ba4f1b7, record r12). Between ba4f1b7
and the two commits only the final stage's scripts (``flow/clock_balance_routed.tcl``, ``flow/final_eco.tcl``), the
ECO's scripts and the documents changed, so the content stamps kept r12's stages from synthesis to the routed repair
as they were, and make ran the final stage and everything after it anew. Neither run is one piece from an empty
build folder; r12 is the last such run.

Trial t19 (the final stage's balance alone on r12's repaired database, in a folder of its own, before r13) tried the
leaf steps; its figures are those of the balance in r13 and r14 below.

r13 at a6dc4c5
==============

a6dc4c5 adds leaf steps to the clock balance: after the branch steps, the leaf above the earliest pin is stepped
alone (a clkbuf up the ladder of clock delay buffers; after a clock gate a clkdlybuf4s15_2 is put in between the
gate and its registers, since a smaller gate is faster), for leaves with at most four loads, with no clock-pin slew
above the slowest that the tree has before the balance, and with setup kept at 20 ps or what it had. Started at
11:04 UTC.

The final stage (1,110 s) balanced clk from 0.712 to 0.552 ns at ss (below). A's sign-off::

    FAIL  parasitics   0 of 3 items passed, 477 s
    FAIL  routing      5 of 6 items passed, 646 s
    FAIL  lvs          10 of 11 items passed, 1638 s
    SIGNOFF FAIL camaqua_irr (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

All three on the same four nets, the output nets of four of the eight new delay buffers::

    opens: 4 of 49093 signal nets open: u_egress/clock_balance_delay_3_net8466 (u_egress/clock_balance_delay_38475/X
    on li1 at 2510.912 825.817 um does not reach u_egress/g_entry[1].value[21]$_DFF_P_/CLK), ...

Cause: the final stage started the incremental global route after the balance had put the buffers in, so their new
nets were not among the nets that it routed again, and the detailed router had no guides for them. f0e6a3b starts
the incremental global route (after fill removal) ahead of the balance, as the B stepping's ECO does before its
edits. r13 was stopped at 12:25 UTC, its ECO one hour in.

r14 at f0e6a3b
==============

Started at 12:25 UTC in r13's folder; the final stage ran again, since its scripts changed.

A build
-------

============================= ===================================================================== ==========
Stage                         Result                                                                Time
============================= ===================================================================== ==========
Synthesis to routed repair    r12's, unchanged (record r12)                                         --
Final stage                   clock balance 0.712 -> 0.552 ns at ss (12 branches, then 42 leaf      14 min
                              steps, 8 of them new delay buffers; 54 cells in all); 27 cells moved
                              in legalization, longest 5.5 um; 74 nets routed again (101, 20, 7,
                              0 violations); one antenna net, 1 diode, then none; fill
Report and GDS                                                                                      6 min
============================= ===================================================================== ==========

The balance, from the final stage's log (``6_1_fill.log``)::

    Clock balance on the routed database: clk 2.355 to 3.067 ns, skew 0.712 ns, hold 0.055 ns, setup 0.053 ns
    Clock balance: clock_branch_115 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.691 ns, hold 0.055 ns
    ...
    Clock balance: clock_branch_105 to sky130_fd_sc_hd__clkdlybuf4s15_2 taken back (skew 0.705 ns, latest 3.148 ns, hold 0.055 ns, setup 0.089 ns)
    ...
    Clock balance: 12 branches stepped, clk 2.438 to 3.067 ns, skew 0.629 ns, hold 0.055 ns
    Clock balance: leaf clock_leaf_878 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.624 ns, hold 0.055 ns, slew 0.041 ns
    Clock balance: leaf u_window/clock_balance_delay_08472 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.616 ns, hold 0.055 ns, slew 0.038 ns
    ...
    Clock balance: leaf clock_far_u_row_sram_4_u_macro_clk1 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.552 ns, hold 0.056 ns, slew 0.132 ns
    Clock balance: leaf u_egress/clock_balance_delay_78479 to sky130_fd_sc_hd__clkdlybuf4s15_2, skew 0.552 ns, hold 0.056 ns, slew 0.038 ns
    Clock balance: no open leaf with at most 4 loads above a pin more than 0.55 ns ahead of the latest
    Clock balance: 42 leaf steps kept, 54 cells stepped or added in all, clk 2.515 to 3.067 ns, skew 0.552 ns, hold 0.056 ns, setup 0.035 ns

The early pins were single registers on small leaves (clkbuf_2 and clkbuf_4 with one to three loads) and on clock
gates with one register, under branches whose other leaves reach the late end. The late end, 3.067 ns, is the
u_window gates under clock_branch_46 (sdlclkp_4 with four registers each), which the balance leaves as they are.

A sign-off
----------

Views passed (280 s). ``signoff run signoff/camaqua_irr.toml`` on the final database, 12:50 to 13:33 UTC::

    PASS  parasitics   3 of 3 items passed, 372 s
    PASS  electrical   19 of 19 items passed, 373 s
    PASS  slack        45 of 45 items passed, 375 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  routing      6 of 6 items passed, 610 s
    PASS  lvs          11 of 11 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 2564 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.034 ns at ss (func), hold +0.058 ns at ff, port register band 0.244 ns, tt clock-pin slew
128.6 ps, power 109.7 mW, IR drop 0.0355%, 51,018 placed cells, cell area 336,677 um2, wire 2,303,176 um, mutants
29 of 30 and 19 of 20.

Own scripts:

=================== ======== ==================================================================================
Step                Verdict  Figures
=================== ======== ==================================================================================
scan                pass     8 chains of 418 to 504 flops (3,432) shift their patterns, no mismatch
fourstate           pass     no control output unknown after reset (2,202 edges checked)
clock               pass     clk at ss: insertion 3.067 ns, skew 0.553 ns, func and shift; tt 1.711 / 0.310 ns;
                             ff 1.124 / 0.208 ns; ctrl_clk ss 2.983 / 0.320 ns, tt 1.657 / 0.165 ns
hold                pass     0.30% of the standard-cell area (100 hold buffers)
floorplan           pass     floorplan check on the final database
=================== ======== ==================================================================================

So A passes the sign-off command and every own script at f0e6a3b. The clock report's 0.553 ns (ss alone) agrees
with the balance's 0.552 ns (slow and fast loaded, the repair's extraction) to 1 ps.

Release bars
------------

``signoff run signoff/camaqua_irr.toml --release -D flow=build/flow -j 4 --out build/release/camaqua_irr`` on r14's
final A database, beside B's ECO, 13:42 to 14:19 UTC::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS camaqua_irr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared r14's figures with ``runs/signoff.csv`` (trial q1's A rows) and passed.

.. image:: r14_units.png

r14's final A database, cells coloured by unit.

B
=

B's ECO (f0e6a3b's script, with the routed check) started beside A's sign-off at 12:45 UTC with eight threads, on
r14's final A database. It had not finished at 16:42 UTC, when this record was written, and was stopped unfinished,
so r14 gives no B sign-off. Its log up to then (``6_0_eco.log``)::

    Before ECO: 819 slew and 0 capacitance violations
    After repair: 0 slew and 0 capacitance violations
    Rerouted nets: 2180
    [INFO ANT-0002] Found 66 net violations.     (first antenna round: 92 diodes)
    [INFO ANT-0002] Found 3 net violations.      (second round: 5 diodes)
    [INFO ANT-0002] Found 0 net violations.
    After routing: 8 slew and 0 capacitance violations
    Routed round 1: 0 slew and 0 capacitance violations
    Routed round 1: 3 cells put back over 10 um from their place in A
    Routed round 1: 11 cells changed, 42 nets routed again
    After routed round 1: 2 slew and 0 capacitance violations
    [INFO RSZ-0039] Resized 3 instances.
    Routed round 2: 0 slew and 0 capacitance violations
    Routed round 2: 3 cells put back over 10 um from their place in A
    Routed round 2: 0 cells changed, 0 nets routed again

The routed check found 8 pins over the limit after routing (e8 had 19, r12's B 13). Its first round repaired them,
and its detailed route of the 42 changed nets, without pin access, went from 1,091 violations to none in 22 passes.
After that reroute, 2 pins were over the limit again. The second round resized 3 cells, and
legalization moved them up to 18.3 um; the put-back rule returned all three to their A master and place, so the
round changed nothing and the ECO would end with those 2 pins over 1.0 ns at its own extraction. This is a
weakness of the routed check: a fix that legalization carries over 10 um is undone and nothing takes its place.
Trial e8a's routed check on e8's database, the same script, closed its 19 pins in one round. B in one piece from A
therefore stays open: pending row ``b_one_piece_r12`` keeps r12's B figures.
