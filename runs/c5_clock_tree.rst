==========================================
c5: one leaf strength and a balanced trunk
==========================================

Tree c4 matched its leaves to the clock gate's delay. Ungated groups of 5 to 16 flops got a clkbuf_2 and groups of
four or fewer a clkdlybuf4s15_2, so the balance rested on weak cells, and at sign-off on r2 1,025 of 3,636 clock
pins had an edge over 150 ps at the typical corner (249.6 ps at ``u_branch_metric/weighted_jump_q3[2][24]``). Its
skew came from the same leaves and from the trunk: the taps were reached up to 0.3 ns apart, and nothing in the
hook timed the tree it had built.

``flow/clock_trunk.tcl`` now gives every register and SRAM clock pin the same kinds of stage: clkbuf_16 roots,
quarters, taps and branches, then a leaf of drive strength 4. A leaf is a clock gate (every gate is cloned for each
group of at most 12 pins within 60 um, as an sdlclkp_4) or a clkbuf_4 for ungated flops and for each SRAM clock
pin. A far SRAM clock pin gets a tap-level feed, a branch at the band edge and its own clkbuf_4 at the pin, in place
of c4's two or three clkbuf_16 in a row. The two trials that c4 left out are taken in:

* A gate with five or more copies drives their GATE pins through a buf_8 of its own (39 such buffers). The
  post-tree repair now ends at +0.075 ns from -2.591 ns, where c4 on this placement stopped at -0.185 ns with 11
  endpoints on ``u_ingress/u_hold_low_gate``. It inserted 37 hold buffers.
* The tree is timed in the hook with propagated clocks and placement parasitics and balanced in rounds, one
  estimate per round: quarters, taps and branches whose sinks come early step down to a smaller clkbuf, then
  leaves step along clkbuf_8, 4 and 2 (gates sdlclkp_4 and 2). A step that makes its sinks the latest, puts a
  sink edge over 0.21 ns at the slow corner, or its own output edge over 0.45 ns is taken back.

Before balancing, quarters and taps whose output edge at the slow corner is over 0.3 ns are split in two, each
copy at the centre of half the loads (4 quarters and 16 taps became 9 and 28). The hook's own log on the R = 1
placement::

    Clock gates: 59 gates, 658 clones, 39 enable buffers
    Clock trunk: 2044 sinks, 980 leaves, 138 branches, 16 taps, 4 quarters, 7 far SRAM clock pins
    Clock trunk: 9 quarters and 28 taps after splitting
    Clock balance: built, sinks 2.501 to 3.319 ns
    Clock balance: branches round 1, 84 slowed, 1 taken back, sinks 2.641 to 3.306 ns
    Clock balance: leaf round 1, 0 swaps, 0 taken back, sinks 2.577 to 3.306 ns

Results
-------

Both trees on the placement of R = 1 (the flow's ``3_place.odb``), each with the post-tree repair, measured by
``scripts/clock_report.tcl`` in the functional mode with parasitics estimated from placement. Insertion / skew
in ns:

======== ============== ============== =================== ===================
Corner   clk, c4        clk, c5        ctrl_clk, c4        ctrl_clk, c5
======== ============== ============== =================== ===================
ss       3.46 / 0.93    3.30 / 0.73    3.15 / 0.35         3.04 / 0.24
tt       2.00 / 0.56    1.90 / 0.43    1.79 / 0.21         1.73 / 0.12
ff       1.38 / 0.40    1.30 / 0.29    1.23 / 0.15         1.19 / 0.08
======== ============== ============== =================== ===================

The largest edge at a register or SRAM clock pin at the typical corner, over both clocks, fell from 243 ps (86
leaves over 150 ps, clkbuf_2 and clkbuf_4 above all) to 137 ps (none).

With a global route (the flow's layer adjustments and clock layers, no repair) and parasitics estimated from it
with the flow's layer RC, c5 gives:

======== =========================== ===========================
Corner   clk                         ctrl_clk
======== =========================== ===========================
ss       3.46 / 0.66, slew 243 ps    4.30 / 0.40, slew 242 ps
tt       2.10 / 0.55, slew 159 ps    2.42 / 0.25, slew 156 ps
======== =========================== ===========================

Insertion meets 3.5 ns for ``clk`` and the tt slew meets 150 ps at the placement estimate, with 13 ps to spare.
Skew at the slow corner does not meet 0.6 ns (0.73 ns), and neither does the tt slew at the global-route
estimate. At the global-route estimate
``ctrl_clk`` comes 0.84 ns after ``clk``, against 0.26 ns before it at the placement estimate. The net from the last
control delay stage to the spreading buffer and the spreading net itself reach edges of 0.60 and 0.77 ns there::

    control_delay_3(_clkbuf_16) 1.648/0.601
    control_spread(_clkbuf_16) 2.699/0.771
    control_tap_3(_clkbuf_16) 3.469/0.169

The flow's layer RC counts via resistances up to ten times the platform's (via3 3.41 ohm against 0.38), which the
placement estimate leaves out, so this figure may be pessimistic. Whether sign-off's extraction agrees is not
known yet.

What limits the skew
--------------------

Split by stage, the sinks' arrivals at the slow corner spread as follows (1st to 99th percentile, in ns):

=================== ============ ============
Stage               c5 trunk     H-tree trial
=================== ============ ============
tap output          1.93 - 2.47  2.60 - 2.97
tap to leaf input   0.35 - 0.57  0.31 - 0.67
leaf                0.24 - 0.49  0.24 - 0.52
sink                2.68 - 3.26  3.29 - 3.86
=================== ============ ============

Most of the spread is in the trunk. The quarters and taps stand at the centres of their loads, so their nets differ
in length, and the root of the far half climbs to the band with an edge of 0.9 ns. The balance cannot take it out.
It only slows cells, and the earliest sinks (``u_traceback/history_row`` and ``u_history/hist_read_address`` under
taps 8 and 14, next to the port) sit under cells that are already at the small end of their ladders.

An H-tree trunk was tried in the hook: a root at the port, a riser at the centre of the leaves' box driving four
quarters in a row (or eight columns), and sixteen taps at equal wire length. It brought the tap outputs within
0.21 to 0.37 ns, but its longer nets put the latest sink at 3.85 to 4.1 ns (3.7 to 3.9 with eight columns), over
the cap, and it was dropped. Other trials that made things worse: a riser for each half (the west half came 0.4 ns
late), splitting the roots (each copy moved to its loads' centre and loaded the port net, 4.4 ns), clkbuf_4 at
every trunk level, and a clkdlybuf4s15_2 step on the leaf ladder.

The trunk and met4
------------------

The global router already takes every clock net above the leaves to met3 and met4 (``set_routing_layers -clock
met3-met4`` in ``flow/fastroute.tcl``). met4 runs vertically in sky130, so the horizontal runs of the trunk go on
met3, and met5 carries only the grid. In the routed r2 database the root, quarter and tap nets had 7,860 um on met4,
7,950 um on met3 and 2,520 um of pin access on met1 and met2. No non-default rule was tried.

Not checked
-----------

No routed or extracted run of c5 exists yet, so the sign-off figures (insertion, skew, clocks check, port registers)
are not known. Only the functional mode was reported, since c3 and c4 gave the same figures in the shift mode. The
port-register band was not measured.
