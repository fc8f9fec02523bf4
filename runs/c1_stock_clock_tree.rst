=========================
c1: stock clock tree
=========================

The flow's stock clock tree was built on the p2 placement (``make cts``) to measure it against the plan's budget. The
post-tree hook read the SDC again and repaired setup and hold at both corners: setup +0.42 ns, hold +0.03 ns, with 812
hold buffers.

``scripts/clock_report.tcl`` (estimated parasitics, late arrivals with the SDC's derates) on a stock tree of the same
placement::

    corner   clk insertion   clk skew   ctrl_clk insertion   ctrl_clk skew
    ss       5.87 ns         1.90 ns    2.48 ns              0.31 ns
    tt       3.39 ns         1.12 ns
    ff       2.32 ns         0.77 ns
    FAIL: latest clk pin u_row_sram_2/u_macro/clk0

The flow's own tree gave up to 5.75 ns of insertion (at ``u_row_sram_2`` ``clk1``) and 4.4 ns of skew. Both miss the
specification's 3.5 ns and 0.6 ns by far, as the first review predicted for a tree built as the stock flow builds it
(DR-3). The tree clusters the far SRAM clock pins with flops and chains buffers along the band. The planned tree (a
clkbuf_16 trunk from the pin at the middle of the south edge, at most two levels below each tap, and a branch of its
own for each far SRAM clock pin) is the next step and is not built yet.

A second stock tree, built in a scratch session to bring up the project's clock and hold scripts, gave the figures in
the table. Its hold repair inserted 690 buffers, 1.98% of the standard-cell area (``scripts/hold_buffers.tcl``), under
the 8% target. The hold-buffer share of the flow's own repair (812 buffers) was not measured.
