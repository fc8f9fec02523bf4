======================================
c4: clock tree built from the sinks up
======================================

c3 placed sixteen taps on a fixed grid, so ``clock_tap_8`` in the dense middle of the south band drove 214
first-level drivers while others were nearly empty, and a clkbuf_8 leaf ran about 0.25 ns ahead of a clock gate.
``flow/clock_trunk.tcl`` now groups from the sinks up: first-level drivers (gate, leaf or SRAM pin pair), then
branches of up to 12 drivers within 300 um, then sixteen taps of about eight branches, then four quarters of four
taps. Each buffer stands at the centre of its group, and groups are halved by count, not by a grid. The other
changes, each from a trial on the scan placement of c2 (nineteen in all):

* The centre level of the trunk is gone, and two clkbuf_16 roots at the ``clk`` pin drive one half each. The half
  nearer the port gets one more clkbuf_16, so both halves reach their quarters within 0.1 ns. This took about
  0.45 ns off the latest sink.
* Leaves follow the gate's delay. A group of 5 to 16 flops gets a clkbuf_2, a larger group a clkbuf_4, and four
  flops or fewer a clkdlybuf4s15_2, because any lightly loaded buffer runs 0.2 ns ahead of a loaded gate.
* A far SRAM clock pin within 450 um of a tap gets two clkbuf_16 off that tap. The others get three off their nearest
  quarter, the middle one halfway. Fed from a tap 1,300 um away, ``u_row_sram_4/clk1`` had been 0.3 ns late.
* A tap whose loads span under 300 um (width plus height) is a clkbuf_8, since compact taps reached their branches
  about 0.3 ns before spread ones.

On the c2 scan placement this gave 3.24 / 0.60 ns at ss. On the placement of this floorplan (SRAM edges on the
routing grid, run g1), which moved only a few cells, the same script gives (``scripts/clock_report.tcl``, placement
parasitics, func and shift alike):

======== ============== ============== =================== ===================
Corner   clk, c3        clk, c4        ctrl_clk, c3        ctrl_clk, c4
======== ============== ============== =================== ===================
ss       3.71 / 1.06    3.40 / 0.80    3.05 / 0.37         3.03 / 0.29
tt       2.14 / 0.60    1.98 / 0.46    1.74 / 0.20         1.73 / 0.18
ff       1.47 / 0.41    1.36 / 0.30    1.19 / 0.14         1.19 / 0.13
======== ============== ============== =================== ===================

Insertion now meets 3.5 ns at every corner. Skew at ss does not. The tap grouping depends on the exact set of
first-level drivers, and a few moved cells drew different taps, so the 1 ps margin of the trial did not survive.
The post-tree repair also ended short of setup::

    final |       0 |      26 |        2 |      4 |     1 |    +0.0% |   -0.137 |      -64.3 |       -0.8 |     12 | u_ingress/u_hold_high_gate/u_cell_5/GATE
    [INFO RSZ-0032] Inserted 8 hold buffers.

The path is ``cand_data`` into the enable of the ``u_ingress`` hold gates. Gate cloning leaves every copy of a gate on
the original enable net, so ``u_ingress/hold_load`` drives 27 GATE pins from one small inverter (slew 2.8 ns). The
global-route repair of run r2 closed it (see its record).

Not taken into the flow yet, from a further trial on this placement: a buf_8 driving the enable pins of any gate
with five or more copies closed post-tree setup (+0.013 ns), and balancing the leaves in rounds inside the hook,
with the tree timed with propagated clocks, took skew to 0.68 ns. The scan enable pins of the gate copies share one
net in the same way (443 extra loads). The earliest sinks left are gate copies that drive one or two flops, and the
latest are ``u_window`` gate copies behind the west branches, whose buffers are already at their largest size.
