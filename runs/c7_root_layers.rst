===========================================
c7: the clock root nets at global route
===========================================

Run r6's clock misses come from ``clock_root_0_clock``, which its global route took 621 um along the die edge on
met1 and 641 um up the channel between the two western south SRAMs on met2 (run c6). This record finds which step
does it and tries one change to the tree: trial t13, and five single global routes of t13's tree.

Trial t13: roots at the band edge
=================================

The two roots stand at the south edge of the logic band (y = 506 um) above the clock port instead of at the port
(y = 12 um), and the port net climbs the south pin gap to them. Each root net then starts above the south SRAMs
and need not leave the pin strip below them. The rest of the tree is r6's (c5 with t8's diodes). t13 ran ``make
grt`` at commit 0021259 with ``flow/clock_trunk.tcl`` changed, in a copy of r6's build folder, so that the content
stamps kept r6's synthesis, floorplan and placement and ran the tree and global-route stages again (eight threads,
5 and 12 minutes).

Arrivals are those of all 3,448 clk register clock pins at ss_100C_1v60 in the func mode, at the tree step's
placement estimate and at ``estimate_parasitics -global_routing`` with the flow's layer RC, as in run c6 (the
global-route figure read 0.44 ns high against sign-off on r5's latest sink).

============================= ===================== =====================
Figure                        r6 (roots at port)    t13 (roots at band)
============================= ===================== =====================
Placement window (ns)         2.723 to 3.298        2.914 to 3.488
Global-route window (ns)      2.946 to 4.125        2.695 to 3.722
1st to 99th percentile (ns)   3.012 to 4.045        2.765 to 3.695
Roots' inputs (ns, slew)      0.106 (0.136)         0.307 (0.382)
Quarters' inputs (ns)         1.214 to 1.536        1.250 to 1.553
Quarters' input slew (ns)     1.18 to 2.02          0.89 to 1.33
Trunk nets on met1/met2       7 (FLW-0922)          4 (FLW-0922)
``clock_root_0`` met1 + met2  621 + 801 um          297 + 242 um
``clock_root_1`` met1 + met2  62 + 221 um           41 + 283 um
============================= ===================== =====================

(met1 and met2 are the route guides longer than 20 um on each layer.) The port net's climb costs 0.19 ns at the
placement estimate, but at the global-route estimate the latest sink comes 0.40 ns earlier and the spread falls
from 1.18 to 1.03 ns, since the quarters' inputs no longer wait on a 2 ns edge.

.. image:: c7_r6_trunk.png

r6's global route of the trunk nets (``scripts/trunk_picture.py`` on 5_1_grt.odb): met1 and met2 in red, met3 in
green, met4 in blue, SRAMs in light blue, the clock ports in black. The west root net runs along the south edge
and up the channel between the two western south SRAMs.

.. image:: c7_t13_trunk.png

t13's global route: the root nets start at the band edge. Red pieces remain on the west root net near its
quarters and on ``clock_quarter_2``.

Single global routes
====================

To find the step that takes trunk nets off met3 and met4, t13's tree database (4_cts.odb) was routed once, with
the slow Liberty and the SDC loaded, the flow's layer adjustments (0.6, 0.45, 0.05, 0.05) and
``global_route -congestion_iterations 30``, nothing else of the stage (a trial script, not in the flow; four
threads, about 5 minutes each).

================================================= =========================================================
Setting                                           Trunk nets with more than 50 um of met1 and met2 guides
================================================= =========================================================
``-signal met1-met4``, ``-clock met3-met4``,      root_0 538, root_1 324, quarter_2 407, quarter_1_split_15
``pin_access`` first (the flow's stage)           69 um: the same guides as t13's own stage
as above without ``pin_access``                   root_0 166, root_1 283, four more nets of 60 to 90 um
``-clock met3-met5``, ``pin_access`` first        none
``-use_cugr`` (the other global router), no       none, but 15,411 of wire overflow on 26,219 nets
``pin_access``
``-signal met1-met5``, ``-clock met3-met5`` on    root_1 76 um, control_spread 69 um
r6's own tree, no ``pin_access``
================================================= =========================================================

So the first global route itself, not the stage's repairs or incremental routes, puts trunk nets on met1 and met2:
with met4 as the top routing layer, ``set_routing_layers -clock met3-met4`` is not kept. With met5 open to the
clock nets it is kept, but the requirements keep signals on met1 to met4 (met5 is the grid's), so that is not an
option. CUGR keeps the layers but does not route the block.

t13 routed
==========

t13 then ran ``make route`` in the same folder (eight threads, 129 minutes with the flow's antenna rounds after
detailed routing; no repair on the routed database). Its routed database was extracted at the three corners with
the kit's maximum, nominal and minimum rules and the cut resistances that the routed repair sets (a trial script),
and ``scripts/clock_report.tcl`` read it in the func mode. r6's figures are those of its final database with the
views' SPEF files (run r6). Values in ns.

========== ======================== ========================
Corner     r6 clk insertion / skew  t13 clk insertion / skew
========== ======================== ========================
ss         3.690 / 1.228            3.302 / 0.741
tt         2.044 / 0.659            1.824 / 0.395
ff         1.302 / 0.389            1.178 / 0.238
========== ======================== ========================

``ctrl_clk`` reads 2.935 / 0.323 ns at ss (r6 3.224 / 0.309). The latest clk pin is now an egress register
(``u_egress/g_entry[5].value[0]``), the earliest a capture register of row SRAM 0. With the roots at the band edge
insertion meets 3.5 ns and the tt skew meets 0.6 ns; the ss skew (0.741 ns) still misses. These figures come before
the routed repair and the fill, and sign-off's port register band was not read on t13.

Decision
========

t13's roots go into the flow (``flow/clock_trunk.tcl``) for the next run: on r6's placement they take the latest
clock pin 0.40 ns earlier at the global-route estimate, halve the west root net's met1 and met2, and after detailed
routing bring clk insertion from 3.69 to 3.30 ns and skew from 1.23 to 0.74 ns at ss. No ``make signoff`` has been
run with them: the A figures in the README remain those of run r6, whose database the B ECO uses. The
root nets still leave met3 and met4 in places, and the spread at the global-route estimate (1.03 ns) is still
over the 0.6 ns skew limit by more than the 0.44 ns that the estimate reads high; the west half of r6's tree alone
spread 0.67 ns at sign-off (run c6). What would keep every trunk net on met3 and met4 within met1 to met4 is still
open; the per-net layer range of the other global router is the lead, if its overflow can be brought down.
