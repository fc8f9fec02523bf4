=====================================
g1: global route of the c3 clock tree
=====================================

The global route of the scan placement (c2) had been stopped in its extra iterations. We routed the c3 database
again outside the flow, with the flow's layer settings (met1 to met4, adjustment 0.2) and only five extra
iterations, to see where the overflow sits rather than wait for the router to give up. Usage was low everywhere,
and the overflow was almost all at SRAM pins:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            761399        146176           19.20%             1 /  0 /  1
    met2            627158        100531           16.03%             0 /  1 / 14
    met3            469693         70188           14.94%             1 /  0 / 13
    met4            292346         20052            6.86%             0 /  1 /  5
    Total          2150596        336947           15.67%             2 /  2 / 33

    violation type: Vertical congestion
        srcs: net:u_row_sram_0/macro_read_data\[6\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (317.4000, 1780.2000) - (324.3000, 1787.1000) on Layer -

Twelve of the fifteen reported cells had a capacity of 0 and held a single net, which was always an SRAM output. The
north row has its read port (``dout1``, met4) on the macro's top edge, and the mirrored south row has port 0 on its
top edge. Both top edges were placed 0.8 um above a multiple of the 6.9 um routing cell (1781.0 and 497.6 um). The
router counts every cell that a macro touches as blocked, so the pin landed in a cell that the macro covered by
only 0.8 um, with no free track out of it. The other three cells are real, but small: one track over in a cell of
12 to 20 tracks, at the east end of ``u_surv_sram`` where the history, survivor and register nets meet the south pin
gap.

The same database with every SRAM moved 0.8 um down (edges on the routing grid) or 6.1 um up:

============================== ========== =========== ==========
Top edge                       +0.8 um    on the grid  +6.9 um
============================== ========== =========== ==========
Total overflow                 33         11          12
Cells with capacity 0          12         0           0
============================== ========== =========== ==========

``flow/macro_place.tcl`` now puts the top edges on a multiple of 6.9 um, and ``scripts/check_floorplan.py`` holds
them there. The few remaining cells are left to the flow's 30 extra iterations in the full run.
