=======================================================
c9: root nets under B's transition limit, lifted guides
=======================================================

The B stepping's 1.0 ns transition limit is missed only at the loads of the west root net ``clock_root_0_clock``
(1.066 ns at ss in run e3), which the B ECO may not touch. Run c8 showed that a second root-level stage on every path
costs 0.46 ns of insertion. This run looked for a root trunk that keeps the stage count of the latest path, judged
at the global-route estimate on run r7's placement (copied with its content stamps, so only the tree and the first
global route ran, at four threads, about 25 minutes a trial).

Every figure below is from ``scripts/grt_clock_estimate.tcl`` (ss, func, ``estimate_parasitics -global_routing`` on
the flow's layer RC): the arrival of the 3,448 register and SRAM clock pins of both clocks, clock gates left out,
and the worst input edge at the loads of the root nets.

Capacitance, not resistance
===========================

On r7a's routed database the west root net has 0.501 pF and its three farthest loads see 1.086 ns at ss in sign-off's
extraction. In a copy of that SPEF with the net's resistances halved, OpenSTA gives 0.910 ns, and with the
resistances halved and the capacitances raised by a fifth (a rough double-width wire) 1.069 ns. A wider wire would
therefore not help. The edge is set mostly by the clkbuf_16 driving half a picofarad, and the net has to carry less
wire.

Where the low layers were
=========================

The met1 and met2 guides of the trunk nets are not only the last stretch to a pin. In t15 the west root net had an
83 um met2 run in the middle of its trunk at the band's south edge (x = 973 um, y = 504 to 586 um) and a 228 um met2
run up to its farthest load at x = 172 um, and the global route of r7 put 388 um of the west root net and 545 um of
the east one on met1 and met2. The clock layer range (``set_routing_layers -clock met3-met4``) holds most of each net,
not all of it. Lifting the guides (``lift_trunk_guides`` in ``flow/trunk_layers.tcl``: each trunk wire guide on met1
or met2 longer than two global-route cells moves to met3 or met4, with via guides from met1 to met4 at both ends)
moved 43 guides of 8 trunk nets (1,794 um) on r7::

    Trunk guides: 43 guides of 8 trunk nets lifted from met1/met2 to met3/met4, 1794 um
    Trunk layers (after): 75 trunk nets, 0 with more than 50 um of met1 or met2

Trials
======

- t15: each of the four quarters gets its own clkbuf_16 root at the band's south edge beside the port.
- t16: as t15, with a delay clkbuf_16 after each root whose quarter lies nearer than 0.8 of the farthest one,
  judged before the quarters are split.
- t17: the two roots stay, and after the quarters are split the half of each root's loads nearer the port moves to a
  near root beside it, with a delay clkbuf_16 when that half reaches less than 0.8 of the far half (both did: 1,463
  against 2,195 um in the west, 1,252 against 2,126 um in the east).

t16 and t17 include the lifted guides, in their own global route stage. For r7 and t15 the lifted columns come from
lifting the guides of their global-routed databases afterwards.

========================== ========== ========== ========== ========== ========== ==========
Global-route estimate, ss  r7         r7 lifted  t15        t15 lifted t16        t17
========================== ========== ========== ========== ========== ========== ==========
Tree balance (placement)   2.717 to   --         2.476 to   --         2.687 to   2.572 to
                           3.433 ns              3.285 ns              3.302 ns   3.303 ns
Earliest clock pin         2.830 ns   2.827 ns   2.530 ns   2.530 ns   2.737 ns   2.689 ns
1st percentile             2.940 ns   2.957 ns   2.759 ns   2.759 ns   2.989 ns   2.834 ns
Latest clock pin           3.690 ns   3.587 ns   3.708 ns   3.631 ns   4.459 ns   3.581 ns
Worst root-level edge      1.328 ns   1.177 ns   0.979 ns   0.891 ns   1.077 ns   0.948 ns
Root met1 + met2 guides    933 um     0          1,502 um   0          0          0
========================== ========== ========== ========== ========== ========== ==========

.. image:: c9_r7_lifted_trunk.png

r7's trunk guides after lifting (``scripts/trunk_picture.py``; met3 green, met4 blue, none red). For the guides
before lifting, see ``r7_trunk.png`` in run c8.

Finding
=======

- Lifting the guides takes 0.10 ns off the latest clock pin and 0.15 ns off the west root net's edge at the
  global-route estimate. It is taken (3fe3713). Whether the detailed router keeps the lifted trunk on met3 and met4
  is seen only in a routed run.
- One root per quarter (t15) brings the root-level edge to 0.89 ns but makes the near west quarter's sinks 0.3 ns
  early, although the tree's balance at the placement estimate had them in its window. With delay stages chosen
  before the split (t16), the east quarter that the split spreads to the far east edge came 0.9 ns late.
- Near roots after the split (t17) keep the latest pin (3.581 ns) and bring the worst root-level edge to 0.948 ns,
  which at r7's ratio between the global-route estimate and the routed repair's extraction (1.090 / 1.322) would
  be about 0.78 ns at sign-off. The earliest nine pins (2.689 ns) hang on two branches of one tap under the east
  near root, a group that the routed clock balance can step up. It is taken (63c1712), and run r10 builds it.
- Run r10, ``make signoff`` from a clean clone at 63c1712 with its own placement, split the west root's loads 3 far
  and 4 near (no delay stage: reach 1,878 against 2,172 um) and the east root's 2 and 2 (with a delay stage). Its
  global route, read by the same script::

      Clock balance: leaf round 2, 0 swaps, 0 taken back, sinks 2.739 to 3.200 ns
      Trunk guides: 33 guides of 9 trunk nets lifted from met1/met2 to met3/met4, 1559 um
      GRTARR N 3448 min 2.716 p01 2.786 p50 3.071 p99 3.451 max 3.483
      ROOT clock_root_0_clock           loads  6 worst edge 0.648 at clock_quarter_0_split_14/A
      ROOT clock_root_1_clock           loads  4 worst edge 0.927 at clock_quarter_3/A
      ROOT clock_root_0_near_clock      loads  8 worst edge 0.674 at clock_quarter_0_split_14_split_22/A

  After r10's detailed routing (``5_routed.odb`` written out as DEF and its wires summed by layer), the root nets
  kept to met3 and met4 apart from their pin stacks, where r7a's west root net had 69 um of met1 and 302 um of
  met2::

      clock_root_0_clock       met1 13  met2  8  met3 1171  met4  525 um
      clock_root_0_near_clock  met1  5  met2 23  met3 1024  met4  782 um
      clock_root_1_clock       met1  3  met2  3  met3 1145  met4 1494 um

  Its routed repair started from no slew or capacitance violation and no detoured net.

- Run r9, ``make signoff`` from a clean clone at 3fe3713 (lifted guides alone), was stopped during its tree stage
  once t17 was chosen.
