==============================
e1: B-stepping ECO tried on r2
==============================

The B stepping keeps the A layout and tightens two rules: hold uncertainty goes from 40 to 60 ps and the data-net
transition limit from 1.5 to 1.0 ns. We tried the ECO stage (``eco/eco.tcl``, ``make eco eco-final`` from
``eco/eco.mk``) on a copy of the routed database of run r2, in a work area of its own, and signed the result off as
level ``camaqua_irr_b``. The stage ran with 4 threads::

    make -f eco/eco.mk BUILD=build/eco_dev/flow_a ECO_BUILD=build/eco_dev/flow_b eco eco-final eco-check eco-check-bad
    signoff run signoff/camaqua_irr_b.toml -D flow=build/eco_dev/flow_b --only (all but drc and lvs) -j 4 --out build/eco_dev/signoff_b

r2 under the B rules
--------------------

A sign-off run of the unchanged r2 database under the B configuration (``--only slack,electrical``) showed that the
ECO is a transition fix. Hold already meets 60 ps everywhere (worst +0.045 ns at ff), and setup is +0.180 ns at ss.
The new limit puts 2,394 pins over 1.0 ns at ss in func (2,448 in shift), 92 at tt and 17 at ff, and 15 pins over
their capacitance limit at ss.

Repair and legalization
-----------------------

The stage reads the kit's extraction at each corner (maximum RC for ss, minimum for ff, the kit's cut resistances),
repairs slew and capacitance with 10% to spare, hold with 20 ps to spare and setup, and legalizes with every
unchanged cell LOCKED. Three faults of the first tries were mended before this run:

* A dont_touch register also refuses a buffer in front of its D pin, and repair stopped on the first such net
  (``RSZ-3006 Failed to insert buffer before loads``). Only the clock tree's buffers and nets are held now.
* A displacement limit on the placer binds the new buffers too, and 49 of them, some of which repair had put over
  the SRAMs along long wires, found no site (``DPL-0036``). The placer now has no limit.
* Without a limit, 15 resized cells travelled 10.5 to 36 um to the next gap in a full row. Freeing the resized
  cells' neighbours let the placer carry those (diodes, a clock gate) up to 25 um. The stage now puts such a cell
  back as it was in A, holds it, and repairs again, so that the next round buffers its net.

::

    [INFO RSZ-0034] Found 745 slew violations.
    [INFO RSZ-0039] Resized 611 instances.
    [INFO RSZ-0038] Inserted 211 buffers in 442 nets.
    [INFO RSZ-0033] No hold violations found.
    Round 1: 15 resized cells over 10 um from their place
    [INFO RSZ-0034] Found 62 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 61 nets.
    Round 2: 0 resized cells over 10 um from their place
    Rerouted nets: 2092

The reroute ended with no router violation and needed three antenna rounds (213, 27 and 3 diodes). The stage took
2 hours 17 minutes, of which pin access took 18 minutes, the first detailed route 65 and the antenna rounds 50.
The final report and GDS took 5 minutes more.

Cells touched
-------------

``scripts/check_eco_moves.py`` counts every instance of A except macros, fill and taps (63,016 cells, antenna diodes
included), since fill is removed and placed afresh and neither fill nor taps carry a signal. A cell counts once if it
was added, removed, resized or moved. Moves are taken as x plus y.

===================== =========
Figure                B on r2
===================== =========
cells added           466 (223 buffers, 243 diodes)
cells resized         597
cells moved           248 (all of them resized)
cells removed         0
cells touched         1,063 (1.69%, limit 4%)
largest move          9.54 um (limit 10 um)
===================== =========

Both own checks pass on the B database, and each fails on its planted case (``make eco-check-bad``). The power grid
is unchanged shape by shape (189,750 shapes on VDD and VSS), and sign-off's [frozen] check passes for pins, pin
order, outline, clock tree, logic and the met5 and via4 layers. Equivalence with r2's synthesized netlist passes.

Before and after
----------------

Sign-off figures under the B configuration, func mode unless noted.

=================================== ================ ================
Figure                              r2 (A database)  B on r2
=================================== ================ ================
setup slack, ss                     +0.180 ns        -0.258 ns (31 endpoints)
hold slack, worst corner            +0.045 ns        +0.049 ns
pins over 1.0 ns, ss                2,394            359
pins over 1.0 ns, tt                92               115
pins over 1.0 ns, ff                17               56
capacitance misses, ss / tt         15 / 5           29 / 6
clock-pin slew at tt                250 ps           254 ps
clk insertion / skew at ss          3.406 / 0.897 ns 3.415 / 0.921 ns
hold buffers                        0.02%            0.02%
=================================== ================ ================

The transition repair cut the slow corner's misses by 85%, but the result fails setup and still fails the
transition limit. Both come from one cause. Repair ran on extracted parasitics, and a net that it creates has none
(``EST-0027 no estimated parasitics. Using wire load models``), so every new net was judged as if it had no wire.
Of the 81 nets still over 1.0 ns at ss, 70 are driven by the ECO's long-wire buffers (``wire*``, ``load_slew*``),
which the placer moved up to 247 um from where repair put them, mostly off the SRAMs, and 6 are nets of the cells
that the first round put back. The setup miss is a new pair of buffers on the candidate input ``cand_data[104]``
(a ``clkbuf_1`` and a ``buf_6``, 1.4 ns together) that setup repair saw as free::

    0.8874    0.8244    8.1110 ^ wire8200/X (sky130_fd_sc_hd__clkbuf_1)
    0.2165    0.5837    8.6947 ^ wire8199/X (sky130_fd_sc_hd__buf_6)
    ...
                                     -0.2584   slack (VIOLATED)

The next step is to judge new nets before routing: estimate them from the incremental global route after each
repair round and repeat the round, keep the weakest buffers out of the ECO, and hold new buffers to a site near
where repair put them. A second ECO round on extracted parasitics after routing would settle what is left, at about
two hours a round with 4 threads.

Not met or not run
------------------

* setup, slew and capacitance fail as above, so B is not signed off on r2.
* gatesim fails on r2's synthesized netlist as well as on B's, and rtl, power and ir fail with it. The RTL and the
  bench's vectors moved to NEIGHBOR_RADIUS 1 after r2 was built at 2, so r2's netlists no longer match them
  (``point 197 mismatch ... state 3 row ffff``). These checks need the new A database.
* clocks: the tt clock-pin slew (254 ps against 150 ps) and the clk skew at ss (0.921 ns against 0.6 ns, from
  ``make eco-clock`` on sign-off's parasitics) are A's open misses. The tree is unchanged, and both moved a little
  with the resized registers' clock pins and the rerouted wires beside the clock nets. Insertion stays within 3.5 ns
  at every corner, and tt and ff pass the clock report.
* record: ``runs/signoff.csv`` has no row for ``camaqua_irr_b`` yet. No ``--record`` run was made on this trial.
* drc and lvs ran in a run of their own (``--only drc,lvs -j 2``) and pass (37 and 47 minutes). The scan shift
  flush passes on B's netlist (3,636 flops in eight chains).
