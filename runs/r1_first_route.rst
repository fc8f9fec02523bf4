=====================================
r1: first routed layout and sign-off
=====================================

r1 is the first run from the netlist to a GDS: the floorplan of g1 (SRAM edges on the routing grid), the scan
placement, the c3 clock tree, global route with the flow's single layer adjustment of 0.2, detailed route, antenna
repair, fill and the GDS. It was then judged by a full ``signoff run signoff/camaqua_irr.toml`` (41 minutes, DRC
most of it).

Global route had no overflow (15.5% of met1 to met4), and its repair closed setup at +0.003 ns with no hold
violation. Antenna repair with a 30% ratio margin placed 2,237 diodes, and five rounds after detailed routing
added a few more. Detailed routing took 1 hour 45 minutes on 8 threads, 52 minutes of it in the first three passes::

    [INFO DRT-0199]   Number of violations = 40160.
    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0   6915      0    864    249      2
    Short                0  30116      1   1760    175      1

Global route had put 45% of the wire on met1, where the cell pins and rails are. The fourth pass fell to 1,861
violations, and the router ended clean. r2 takes more of met1 and met2 out of the global router's count.

Sign-off verdict: ``SIGNOFF FAIL``, 25 checks passed. DRC (0 violations), LVS, routing, antennas, the grid, IR drop
(0.6 mV, 0.03%), power (112.8 mW on the workload, 62.7 mW of it in the SRAMs), gate simulation of the final netlist,
equivalence and every function check passed. The failures:

=========== ========================================================================================================
Check       Miss
=========== ========================================================================================================
slack       setup at ss in func: -0.106 ns, ``u_window/rows[0][130]`` to ``u_neighbor_scorer/column_distance_q[2][8]``,
            4 of 8,218 endpoints. The flow's final report, with its nominal extraction, read +0.13 ns.
electrical  slew at ss: 122 pins over 1.5 ns, worst 1.75 ns at antenna diodes on long nets. Capacitance: 7 pins.
clocks      clock-pin slew at tt: 236 ps against 150 ps at 128 of 3,636 pins. Port skew: one port register
            (``u_hist_sram_1/read_data[12]``) 0.598 ns ahead of the mean, against 0.5 ns.
structure   ``s_axi_bresp`` and ``s_axi_rresp`` are constant and ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are
            unread, as the interface specifies. They are now listed under ``[[allow]]``.
record      no ``runs/signoff.csv`` yet.
=========== ========================================================================================================

Hold is met at every corner (+0.009 ns at ff). The project's own scripts on the same database and netlist:

* Scan flush: eight chains of 447, 448, 447, 448, 447, 448, 447 and 504 flops, all 3,636 flops, no mismatch.
* Four-state reset simulation of the final netlist: no control output unknown after reset, 2,204 edges checked.
* Hold buffers: 66, 0.18% of the standard-cell area.
* Floorplan check on the final database: passed.
* Clock report with sign-off's extracted SPEF at ss: clk 3.33 ns insertion, 1.06 ns skew (c3 tree).

The slew and setup misses come after the last repair. The diodes load nets that global-route repair had
already sized, and the flow's extraction is nominal while sign-off's is the maximum RC at ss. ``flow/route_repair.tcl``
is the answer: a repair on the routed database with sign-off's extraction (maximum RC at ss, minimum at ff, the
kit's via resistances), followed by an incremental reroute of the nets that it touched. On r1 its first round read
153 slew and 7 capacitance violations and -0.11 ns, as sign-off did, and ended at 2 and 0 and +0.05 ns. The clock
slew at tt needs stronger leaves and is left to the next tree.

.. image:: r1_layout.png

The routed r1 layout from its GDS (met2 red, met3 green, met4 yellow, met5 purple), drawn by ``scripts/gds_picture.py``.
