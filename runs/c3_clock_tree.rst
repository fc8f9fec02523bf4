======================================
c3: lighter trunk and two-level leaves
======================================

In c2 most of the insertion delay was below the taps rather than in the trunk. The tree builder put three
buffer levels under every tap (about 0.35 to 0.5 ns each at ss), and the clock gate added another 0.47 ns. The far
SRAM branches hung off tap nets, so the tree builder took their clkbuf_8 for sinks and buried them under the same
levels, and they arrived last (4.5 ns at ``u_row_sram_5/u_macro/clk1``). A first try that only cut the trunk into
lighter stages (riser, centre, half and quarter buffers, each under 150 fF) reached the taps later than c2, at 2.4
ns against 2.1 to 2.2 ns: a clkbuf_16 costs about 0.3 ns at ss even lightly loaded, and the extra stages outweighed
the lighter loads. Its clock came out at 4.66 / 1.48 ns and it was dropped.

``flow/clock_trunk.tcl`` now builds every level itself. The trunk is four clkbuf_16 deep: the root at the port, one
centre buffer per side at the middle of the band, a quarter buffer at each quarter, and a column of four taps below
each quarter (sixteen taps, four rows, a tap with no sink removed). Below each tap every flop sees two levels. Flops
without a gate are grouped by location (at most 24 within 100 um) behind a clkbuf_8 leaf, which takes the place
that the gate takes for gated flops. Gates and leaves are grouped again (at most 16 within 300 um) behind a
clkbuf_16 on the tap net. A near SRAM clock pin gets two clkbuf_8 of its own. Each far SRAM clock pin gets a chain
of three clkbuf_16 off its quarter net, ending at the band edge. The ``ctrl_clk`` register file is split by location
over four taps with the same two levels, behind a root, four short delay stages and a spreading buffer. The tree
builder is handed only the seven far SRAM nets, which it skips as single-sink nets, so it adds nothing.

The run took the scan placement of c2 in a copy of its work area (the flow's cts step with the post-tree repair).
``scripts/clock_report.tcl`` (parasitics estimated from placement, func and shift alike):

::

    FIGURE clock_insertion_clk_func_ss_100C_1v60_ns 3.714
    FIGURE clock_skew_clk_func_ss_100C_1v60_ns 1.064
    FIGURE clock_insertion_ctrl_clk_func_ss_100C_1v60_ns 3.045
    FIGURE clock_skew_ctrl_clk_func_ss_100C_1v60_ns 0.369
    FIGURE clock_insertion_clk_func_tt_025C_1v80_ns 2.142
    FIGURE clock_skew_clk_func_tt_025C_1v80_ns 0.600
    FIGURE clock_insertion_ctrl_clk_func_tt_025C_1v80_ns 1.735
    FIGURE clock_skew_ctrl_clk_func_tt_025C_1v80_ns 0.197
    FIGURE clock_insertion_clk_func_ff_n40C_1v95_ns 1.474
    FIGURE clock_skew_clk_func_ff_n40C_1v95_ns 0.409
    FIGURE clock_insertion_ctrl_clk_func_ff_n40C_1v95_ns 1.194
    FIGURE clock_skew_ctrl_clk_func_ff_n40C_1v95_ns 0.137
    FAIL: clock report, 2 of 6 sessions failed

Insertion / skew in ns against c2:

======== ============== ============== =================== ===================
Corner   clk, c2        clk, c3        ctrl_clk, c2        ctrl_clk, c3
======== ============== ============== =================== ===================
ss       4.51 / 1.20    3.71 / 1.06    4.26 / 0.85         3.05 / 0.37
tt       2.64 / 0.71    2.14 / 0.60    2.45 / 0.48         1.74 / 0.20
ff       1.82 / 0.50    1.47 / 0.41    1.69 / 0.33         1.19 / 0.14
======== ============== ============== =================== ===================

The shift mode gives the same figures. The post-tree repair closed setup, which c2 left at -0.21 ns::

    final |       0 |      10 |        4 |      3 |     0 |    +0.0% |    0.051 |      -63.0 |        0.0 |      0 | g_shadow\[4\].u_gate/u_cell_5/GATE
    [INFO RSZ-0032] Inserted 95 hold buffers.

Timed again on the repaired database with the flow's SDC, worst setup slack at ss is +0.05 ns (TNS 0.00) and worst
hold slack at ff is +0.05 ns. The clock gate enables now get their clock at the same level as the leaves of their
launch flops, which is what closed setup at ``u_ingress/u_hold_high_gate``. Hold repair needed 95 buffers, as in c2.

Still unmet:

* Insertion at ss is 3.71 ns against 3.5 ns, and skew is 1.06 ns against 0.6 ns (tt skew is at the limit). The
  latest sink is ``u_history/slot[0][85]`` behind ``clock_tap_8``, which drives 19 branches in the dense middle of the
  south band with a slew of 0.65 ns and leaves at 2.55 ns, against 2.12 ns for a light tap. The earliest sinks are
  ungated flops behind a clkbuf_8 leaf (``u_row_sram_3`` capture flops at 2.65 ns), which is about 0.25 ns faster
  than a gate. Taps placed by load rather than on a fixed grid, and leaves that match the gate's delay, are next.
* The trunk costs 1.75 ns to the quarter outputs. The root alone takes 0.55 ns to climb 900 um to the band.
* The trunk is still not held to met4, and no global route of this tree has been run.
