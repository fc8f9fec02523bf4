=====================================
c8: root halves for the root net slew
=====================================

Trial t14 asked whether a second root-level stage brings the root nets' edge under the B stepping's 1.0 ns limit
without costing insertion delay. On run r7's routed A database the west root net ``clock_root_0_clock`` reads
1.090 ns at its loads at ss (the repair stage's slow extraction, 1.0 ns limit of B): one clkbuf_16 drives seven
clkbuf_16 loads and seven diodes over about 2.9 mm of wire, from x = 157 um to 1,352 um.

The trial is run r7's commit (7dc7358) with two changes in ``flow/clock_trunk.tcl``, not committed: each root drives
two clkbuf_16, each at the centre of half its loads, and the control clock's delay chain gets a fifth stage to match.
It took r7's placement (copied, content stamps unchanged) through the tree and the first global route at four
threads (15 minutes).

Results
=======

Sink arrival window at the tree's own balance (placement estimate), and clk arrivals, root-level edges and met1 plus
met2 guides of the root nets at the global-route estimate (``estimate_parasitics -global_routing``, ss, the flow's
layer RC)::

    r7   Clock balance: leaf round 3, 0 swaps, 0 taken back, sinks 2.717 to 3.433 ns
    t14  Clock balance: leaf round 1, 0 swaps, 0 taken back, sinks 2.947 to 3.661 ns

    r7   GRTARR N 3448 min 2.830 p01 2.940 p50 3.336 p99 3.669 max 3.690
    t14  GRTARR N 3448 min 3.212 p01 3.272 p50 3.649 p99 4.024 max 4.151

================================ ==================== ====================
Figure (global-route estimate)   r7                   t14
================================ ==================== ====================
Latest clk pin                   3.690 ns             4.151 ns
Window (max - min)               0.860 ns             0.939 ns
Worst edge at a root-level load  1.322 ns             1.050 ns
clock_root_0_clock met1 + met2   393 um               331 um
clock_root_1_clock met1 + met2   552 um               1,470 um
================================ ==================== ====================

.. image:: c8_t14_trunk.png

t14's trunk guides (``scripts/trunk_picture.py``): met1 and met2 red, met3 green, met4 blue. The east root net now
runs about 800 um on met1 across the band to its half buffer. Run r7's, for comparison:

.. image:: r7_trunk.png

Finding
=======

The extra stage adds 0.23 ns at the placement estimate and 0.46 ns at the global-route estimate to the latest pin,
which r7 (3.279 ns routed at ss) cannot afford against 3.5 ns, and the window does not narrow. The first global route
took the east root net 1.5 mm onto met1 and met2, as run c7 found it can with met4 on top, so the root-level edge
still misses 1.0 ns. The change is not taken. The root net's edge for B has to come from the routing layer of the
root nets (met3 and met4 kept), not from another stage.
