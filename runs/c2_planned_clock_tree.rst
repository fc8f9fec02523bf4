============================
c2: first planned clock tree
============================

``flow/clock_trunk.tcl`` (before the tree step) builds the core trunk by hand: one clkbuf_16 at the ``clk`` pin
climbs to the middle of the band, and an H-tree (center, two halves) feeds eight clkbuf_16 taps in two rows of four.
Every sink is moved to its nearest tap, and each of the seven far SRAM clock pins gets a clkbuf_8 of its own off a
tap. The 59 clock gates are cloned by location (427 clones, at most 24 flops within 100 um each), so each gate drives
its flops directly with no buffer behind it. The ``ctrl_clk`` trunk is seven clkbuf_16 in series, as a delay that
matches the core tree. The tree builder then runs with ``-clk_nets`` set to the tap nets only.

Insertion and skew from ``scripts/clock_report.tcl`` (parasitics estimated from placement, func and shift alike), in
ns, insertion / skew:

======== ============== ============== =================== ===================
Corner   clk, stock     clk, c2        ctrl_clk, stock     ctrl_clk, c2
======== ============== ============== =================== ===================
ss       5.80 / 1.80    4.51 / 1.20    2.62 / 0.50         4.26 / 0.85
tt       3.37 / 1.08    2.64 / 0.71    1.47 / 0.28         2.45 / 0.48
ff       2.32 / 0.76    1.82 / 0.50    1.00 / 0.20         1.69 / 0.33
======== ============== ============== =================== ===================

The stock figures are from the placement without scan, the c2 figures from the scan placement. Hold repair needed 95
buffers (0.26% of standard-cell area) against 812 with the stock tree.

Misses and their causes:

* Insertion at ss is 4.51 ns against 3.5 ns. Each clkbuf_16 stage costs 0.5 to 0.85 ns at ss here, because the
  center and half buffers drive 300 to 400 fF with slews up to 0.74 ns. The taps are reached at about 2.6 ns, and
  three levels follow. The next tree needs more and lighter trunk stages and clkbuf_16 on the far SRAM branches.
* Skew at ss is 1.20 ns against 0.6 ns. The far SRAM branches are not balanced against the flop leaves. The latest
  sink is ``u_row_sram_5/u_macro/clk1`` and the earliest a capture flop of ``u_hist_sram_1``.
* Setup after the post-tree repair is -0.21 ns at two clock-gate enables (for example
  ``u_ingress/u_hold_high_gate/u_cell_4/GATE``), because the gates now get their clock one level before their launch
  flops.
* The trunk is not held to met4. Nothing in the flow sets the trunk nets' layer yet.

A global route of this tree reported overflow after its first pass and was stopped in its extra iterations (13 of 30)
without a result, so the final overflow is not known. A global route of the placement without scan (p2) had used
15.6% of met1 to met4 with no overflow. The scan placement carries 427 gate clones and 7.4% more cell area, which is
the first place to look.
