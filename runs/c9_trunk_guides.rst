=================================================
c9: one root per quarter, and lifted trunk guides
=================================================

The B stepping's 1.0 ns transition limit is missed only at the loads of the west root net ``clock_root_0_clock``
(1.066 ns at ss in run e3), which the B ECO may not touch. Run c8 showed that a second root-level stage costs
0.46 ns of insertion. This run tried two changes that add no stage, judged at the global-route estimate.

- Trial t15: run r7's placement (copied with its content stamps, so synthesis to placement were not run again)
  taken through the tree and the first global route at four threads, with ``flow/clock_trunk.tcl`` changed so that
  each of the four quarters gets its own clkbuf_16 root at the band's south edge beside the port, in place of one
  root for each half. Not committed.
- Lifted guides: on the global-routed databases of r7 and t15, every wire guide of a trunk net on met1 or met2
  longer than two global-route cells moved to the layer of the same direction two above (met1 to met3, met2 to met4),
  with via guides from met1 to met4 at both ends (``lift_trunk_guides`` in ``flow/trunk_layers.tcl``).

Every figure below is from ``scripts/grt_clock_estimate.tcl`` (ss, func, ``estimate_parasitics -global_routing`` on
the flow's layer RC): the arrival of the 3,448 register and SRAM clock pins of both clocks, clock gates left out,
and the worst input edge at the loads of each root net.

Where the low layers were
=========================

The met1 and met2 guides of the trunk nets are not only the last stretch to a pin. In t15 the west root net had an
83 um met2 run in the middle of its trunk at the band's south edge (x = 973 um, y = 504 to 586 um), and a 228 um
met2 run up to its farthest load at x = 172 um; the global route of r7 put 388 um of the west root net and 545 um of
the east one on met1 and met2. The clock layer range (``set_routing_layers -clock met3-met4``) holds most of each
net, not all of it. Lifting the guides moved 43 guides of 8 trunk nets (1,794 um) on r7 and 30 guides of 7 nets
(1,746 um) on t15; the trunk layer report then lists no trunk net with more than 50 um on met1 or met2::

    Trunk guides: 43 guides of 8 trunk nets lifted from met1/met2 to met3/met4, 1794 um
    Trunk layers (after): 75 trunk nets, 0 with more than 50 um of met1 or met2

Results
=======

=================================== ============ ============ ============ ============
Figure (global-route estimate, ss)   r7           r7 lifted    t15          t15 lifted
=================================== ============ ============ ============ ============
Earliest clock pin                   2.830 ns     2.827 ns     2.530 ns     2.530 ns
Latest clock pin                     3.690 ns     3.587 ns     3.708 ns     3.631 ns
Window (latest - earliest)           0.860 ns     0.760 ns     1.178 ns     1.101 ns
Worst edge at a root-level load      1.328 ns     1.177 ns     0.979 ns     0.891 ns
Root nets' met1 + met2 guides        933 um       0            1,502 um     0
=================================== ============ ============ ============ ============

The tree's own balance (placement estimate) gave sinks 2.717 to 3.433 ns for r7 and 2.476 to 3.285 ns for t15. The
earliest pins of t15 all hang on the near west root, whose four loads see a 0.447 ns edge, and come 0.3 ns before
r7's at global route although the balance at the placement estimate had them within its window.

.. image:: c9_r7_lifted_trunk.png

r7's trunk guides after lifting (``scripts/trunk_picture.py``; met3 green, met4 blue, none red). Before lifting,
see ``r7_trunk.png`` in run c8.

Finding
=======

- Lifting the guides takes 0.10 ns off the latest clock pin and off the window, and 0.15 ns off the west root net's
  edge, at the global-route estimate. It is taken into the flow (3fe3713): the global route stage's last hook
  lifts the guides and reports the trunk layers before and after. Run r7's root edge fell from 1.322 ns at global
  route to 1.090 ns at the routed repair's extraction; at that ratio the lifted 1.177 ns would be about 0.97 ns,
  under B's 1.0 ns with little margin. Whether the detailed router keeps the lifted trunk on met3 and met4 is
  seen only in a routed run (r9).
- One root per quarter brings the root-level edge to 0.89 ns but widens the window by 0.34 ns, more than the
  routed clock balance took off in r7a (0.18 ns), so A's skew target would be at risk. Not taken.
