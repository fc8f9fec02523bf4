===================================================
q1: the routed repair with estimates for new nets
===================================================

Trial q1 repeats run r10's routed repair and everything after it at commit 42fbfca, which gives the repair a
placement estimate for the nets that it creates and runs the final stage's first antenna round at the rule's own
ratios. It starts from r10's routed database (``5_routed.odb``, commit 63c1712), since the stages up to detailed
routing have the same inputs at both commits.

How it ran: a fresh clone of 42fbfca whose build folder holds copies of r10's results and stamps up to the routed
database. The repair stage was run at 21:25 UTC with the flow's own command line (``RUN_SCRIPT=flow/route_repair.tcl``,
three threads, beside run r11 and a B ECO on r10's own final database, which was stopped at 21:57 before its
routing ended, once q1's repair had shown the fix); its stamp was then written as make writes it, and ``NUM_CORES=4
make signoff`` at about 22:00 built the final stage, the views, A's sign-off and the own scripts in that folder, and
started the B ECO (run e6) beside A's sign-off. So q1 is in two pieces, as r7a was: r10 built the stages to detailed
routing, q1 the rest.

Repair on the routed database
=============================

The repair read r10's routed database as r10 did (0 slews, 0 capacitances, setup +0.40 ns, hold +0.07 ns at its
extraction). With the estimate set up, its ``repair_design`` no longer reports ``EST-0027``; it found the same 18 slew
and 6 capacitance violations at its 20% margins and made the same number of changes, but sized for wire::

    [INFO RSZ-0039] Resized 18 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    Displacement after routed repair: 17 cells moved, longest 19.2 um
          19.2 um  wire8536 (sky130_fd_sc_hd__clkbuf_2)
          19.2 um  wire8535 (sky130_fd_sc_hd__clkbuf_2)
          14.6 um  wire8537 (sky130_fd_sc_hd__clkbuf_2)
    Rerouted nets: 87
    After round 1: 0 slew and 0 capacitance violations
    worst slack max 0.41
    worst slack min 0.08

In r10 the same three wire buffers were clkbuf_1 and the neighbor scorer gained ``load_slew8534`` (clkbuf_1, 126.7
fF at sign-off); here no buffer sits on that net, and the round ends clean, so no second round runs. The three
wire buffers still move 19.2 um in legalizing (FLW-0920, as in r10). The stage took 27 minutes at three threads.

Final stage
===========

The clock balance found what it found on r10's repaired database (2 branches stepped, skew 0.600 to 0.527 ns at ss,
clk 2.520 to 3.047 ns, 4 nets routed again). The detailed route of those nets left one antenna net; the first
round at the rule's ratios inserted one diode, and the check after it found none::

    [INFO GRT-0015] Inserted 1 diodes.
    Antenna nets after round 1: 0

r10's rounds at a 30% margin inserted 1,380, 157 and 46 diodes there. The stage took 32 minutes at four threads
(r10: 97 at eight).

The build step (final stage, report and GDS, with the restart below) took 2,165 s, the views 162 s. The first
``make signoff`` in the folder was stopped by hand during the final stage and started again at once with both
levels, so that B's ECO runs beside A's sign-off; the final stage ran again from its start.

.. image:: q1_units.png

q1's final database coloured by unit (``scripts/unit_picture.py``): 51,158 standard cells, cell area 29.7% in the
west third, 60.3% in the middle and 10.0% in the east.

Sign-off of A
=============

``signoff run signoff/camaqua_irr.toml`` on q1's database (2,486 s; the lock check is not applicable in a clone)::

    PASS  electrical   19 of 19 items passed, 582 s
    PASS  slack        45 of 45 items passed, 584 s
    PASS  clocks       16 of 16 items passed, 793 s
    PASS  lvs          11 of 11 items passed, 1603 s
    PASS  drc          3 of 3 items passed, 2473 s
    SIGNOFF PASS camaqua_irr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

============================== ================================================================================
Item                           Sign-off's line
============================== ================================================================================
setup/func/ss_100C_1v60        0.40746 ns, u_branch_metric/branch_first to u_trellis/metric[2][18]
output_setup/func/ss_100C_1v60 0.62426 ns, u_egress/read_pointer[0] to point_data[25]
hold/func/ff_n40C_1v95         0.07679 ns, u_ingress/col_intensity[27] to u_window/intensity[0][27]
port_skew/func/ss_100C_1v60    clk 0.26278 ns (at most 0.5), ctrl_clk 0.13736 ns (at most 0.72)
slew/func/tt_025C_1v80 (clock) 125.35 ps (at most 150), u_ingress/col_rows[38]/CLK; 0 of 3432 pins over
power                          110.2 mW on the workload at tt_025C_1v80
IR drop                        0.0355% (0.639 mV)
mutants                        96.7% of the draw, 95.0% of the control draw
============================== ================================================================================

The own scripts all passed: scan flush of all 8 chains, four-state reset, floorplan check, hold buffers 0.56% of the
standard-cell area (190 buffers, 1,901.8 um2), and the clock report:

============ ================== ========== ===================== ==============
Corner       clk insertion      clk skew   ctrl_clk insertion    ctrl_clk skew
============ ================== ========== ===================== ==============
ss_100C_1v60 3.047 ns           0.527 ns   2.951 ns              0.287 ns
tt_025C_1v80 1.693 ns           0.299 ns   1.638 ns              0.142 ns
ff_n40C_1v95 1.120 ns           0.213 ns   1.094 ns              0.089 ns
============ ================== ========== ===================== ==============
