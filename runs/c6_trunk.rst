=====================================
c6: the clock trunk after run r5
=====================================

Run r5 signed off with every clock miss on one side of the trunk: 6 trunk pins over 1.5 ns at ss, the port
register band 0.572 ns, clk insertion 3.86 ns and skew 1.38 ns at ss. This record finds the cause in r5's
database and compares six trunk trials (t6 to t11) on r5's placement, each built by ``make cts grt`` in a clone of
its own whose synthesis, floorplan and placement came from r5 (commit 0e64dbb, inputs unchanged since).

Cause in r5
-----------

The two roots stand at the clock port on the south edge. Each drives one half of the quarter-level buffers, so
each root net climbs through the south pin gap and then spans its half of the band. Read from r5's routed database
and sign-off's ss extraction:

================================ ================== ==================
Figure                           ``clock_root_0``   ``clock_root_1``
================================ ================== ==================
routed wire, met1 / met2 (um)    0 / 10             657 / 876
routed wire, met3 / met4 (um)    1,549 / 1,525      1,001 / 600
net capacitance (pF)             0.485              0.475
sum of resistances (ohm)         909                3,110
edge at the quarter inputs (ns)  0.85               1.84
arrival at the quarter inputs    0.97               1.41
sinks below, ss (ns)             2.48 to 3.15       3.21 to 3.84
================================ ================== ==================

The east root's net ran 640 um along the bottom row on met1 and 820 um up a column on met2, so its half of the
tree came 0.45 to 0.7 ns late. That one net gives all of r5's clock misses. The west half alone spreads 0.67 ns at
ss, so even with both halves like the west one the skew would still be over 0.6 ns.

Two steps of the global-route stage put trunk nets on met1 and met2, although ``set_routing_layers -clock met3-met4``
is stored in the database (``getMinLayerForClock`` 4, ``getMaxLayerForClock`` 5):

* A fresh global route of r5's tree (the flow's layer adjustments, Liberty and SDC loaded) already took 420 um of
  ``clock_root_1``'s climb on met2 at x = 1,366 um, y = 7 to 428 um, next to the crowded pin gap. Without Liberty
  the same route stayed on met3 and met4.
* The antenna repair routes a net again after it adds a diode, and that route takes any layer. In a trial on r5's
  tree, ``clock_root_0`` went from no met1 or met2 to 867 um of met1 and 950 um of met2 in the first antenna round.
  In r5 both root nets got a diode from the repair.

Trials
------

All six trials put a ``diode_2`` beside every load of a trunk net (roots, quarters, taps, far SRAM feeds and
branches, the control trunk) that lies over 150 um from its driver, so that the antenna repair finds less to do.
The flow's global route then reports every trunk net with more than 50 um of met1 or met2
(``flow/trunk_layers.tcl``, warning FLW-0922). Arrivals are clk register clock pins at ss_100C_1v60 in the func
mode; "placement" is the tree step's own balance window, "global route" is ``estimate_parasitics
-global_routing`` with the flow's layer RC over all 3,448 clock pins. The global-route figure reads 0.44 ns high
against sign-off on r5's latest sink (4.30 against 3.86 ns).

===== ============================================ ================ ================ ==========================
Trial Trunk                                        Placement (ns)   Global route     Trunk nets on met1/met2
===== ============================================ ================ ================ ==========================
r5    two roots at the port (no diodes)            2.61 to 3.21     2.755 to 4.300   root_1 (see above)
t6    riser at the port, four roots at the band    2.65 to 3.62     not read         5, root_3 525 um
      edge, diodes on far SRAM leaf nets too
t7    as t6, far SRAM leaf nets without diodes     2.64 to 3.33     not read         6, root_2_delay 345 um
t8    two roots at the port, as r5                 2.68 to 3.21     2.772 to 3.955   7, root_1 1,298 + 505 um
t9    four roots at the band edge, fed by the      2.64 to 3.35     2.620 to 3.907   5, no root net
      port net itself
t10   t8's tree, global route without antenna      2.68 to 3.21     2.780 to 3.568   3, root_1 200 + 132 um
      repair
t11   t9's tree, global route without antenna      2.64 to 3.35     2.620 to 3.892   3, root_0 41 + 69 um
      repair
r6    t8's tree on r6's own placement, global      2.72 to 3.30     2.946 to 4.125   7, root_0 621 + 801 um
      route without antenna repair
===== ============================================ ================ ================ ==========================

* t6: the diode on a far SRAM leaf's net gave it two sinks, and the tree builder, which is handed those nets,
  put two more clkbuf_16 ahead of each far SRAM clock pin (0.7 ns). Those nets get no diode since t7.
* The riser (t6, t7) and the port net's own climb (t9) kept the climb on met3 and met4, but the extra stage or
  the long port net made no sink earlier, and the four-root band-edge layout spread the quarters' inputs by up to
  0.48 ns at the global-route estimate (t9: quarter inputs at 1.20 to 1.68 ns).
* t8 keeps r5's roots. A fresh global route of t8's tree put only 200 um of met1 and 132 um of met2 on
  ``clock_root_1``; after the stage's repairs and antenna rounds it had 1,298 and 505 um, and the antenna repair
  had added five diodes at ``clock_quarter_3``. The diode placed by the tree (one ``diode_2`` next to a clkbuf_8
  input) did not keep the net from the repair: a met3 piece of about 540 um that reaches one clkbuf_8 gate alone
  breaks the side-area ratio with one diode and the 30% margin.
* Holding the trunk nets with dont_touch during the antenna repair stops it (``ODB-0373 Attempt to connect iterm
  to dont_touch net clock_tap_6_split_7_clock``).
* Routing the trunk nets again after the repair with the signal layers limited to met3 and met4
  (``global_route -start_incremental``, reconnecting each net's driver, ``set_routing_layers -signal met3-met4``,
  ``-end_incremental``) left their guides as they were; whether any net was routed again was not established.

* t10 ran t8's global-route stage again with the antenna repair left out (``SKIP_ANTENNA_REPAIR``). The trunk
  nets keep the layers of the first route: ``clock_root_1`` has 200 um of met1 and 132 um of met2 instead of 1,298
  and 505, the quarters' inputs lie within 1.249 to 1.305 ns (t8: 1.253 to 1.540), and the clock pins' arrivals
  spread 0.79 ns instead of 1.18 ns (1st to 99th percentile 2.883 to 3.520 ns). The global route then leaves its
  antenna violations to the repair after detailed routing, which joins a diode to its net without routing the net
  again.

* The first global route alone can take a root net off the clock layers: in r6, built from the same settings
  as t10 on a placement of its own, ``clock_root_0`` got 621 um of met1 and 801 um of met2 with no antenna repair
  at all, and its quarters' inputs came 0.3 ns after the other half's (1.52 against 1.21 to 1.28 ns). With the
  roots at the band edge (t9, t11) no root net left met3 and met4 in either trial, and the port net climbed on
  met4 alone; but there the near-east group, behind its delay clkbuf_16, came 0.36 to 0.48 ns after the others,
  which the placement estimate had not shown.
* The balance ladder run again on t11 with global-route parasitics (a trial script, not in the flow) moved the
  window only from 2.620-3.892 to 2.620-3.860 ns: the latest group cannot be made faster by the ladder, and the
  earliest sinks sit under cells already at the slow end of theirs. The incremental route after it stopped with
  GRT-0116.

Decision
--------

t8's tree went into the flow (commit 28e7957): it gives the earliest latest sink at placement, comes within
0.05 ns of t9 at global route, and keeps the roots that r5 signed off on the west side. With the antenna repair
at global route, neither t8 nor t9 brings the spread at the global-route estimate under 1.1 ns (r5: 1.55 ns), so
t10's change followed it (commit 75b4861), and run r6 builds both. The balance still runs at the placement
estimate. In r6 the first global route took the west root net onto met1 and met2 instead, so r6 does not show
the effect of t10's change on its own; what would keep root nets on met3 and met4 every time is still open (roots
at the band edge did in two trials, with a delay choice that then has to be taken from routed estimates).
