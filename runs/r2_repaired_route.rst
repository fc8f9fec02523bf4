===========================================
r2: tree c4, lighter met1 and routed repair
===========================================

r2 takes the placement of r1 (the same synthesis, floorplan and placement stamps) and the flow's current scripts: the c4 clock tree, global-route adjustments of 0.6,
0.45, 0.2 and 0.15 on met1 to met4 (``flow/global_route.tcl``), and the repair on the routed database
(``flow/route_repair.tcl``).

Global route moved wire from met1 to the upper layers with no overflow (usage 28.7%, 24.3%, 25.4% and 14.8%, total
wire 3.43 m against 3.09 m), and its repair closed setup at 0.000 ns with no hold violation. Detailed routing took
1 hour 11 minutes against r1's 1 hour 45, and its first pass had half of r1's violations::

    [INFO DRT-0199]   Number of violations = 22988.
    [INFO DRT-0199]   Number of violations = 10400.
    [INFO DRT-0199]   Number of violations = 9374.
    [INFO DRT-0199]   Number of violations = 1437.
    [INFO DRT-0199]   Number of violations = 44.

The repair on the routed database reads the parasitics as sign-off extracts them (maximum RC at ss, minimum at ff,
the kit's via resistances). With the via resistance counted, r2 read far worse than the flow's own final report
had suggested::

    Before repair: 1009 slew and 37 capacitance violations
    worst slack max -0.63
    worst slack min 0.01
    [INFO RSZ-0034] Found 279 slew violations.
    [INFO RSZ-0038] Inserted 85 buffers in 161 nets.
    After repair: 76 slew and 1 capacitance violations
    worst slack max 0.14
    worst slack min 0.07
    Rerouted nets: 919

The 76 slews left were not listed in this stage. Clock nets, which ``repair_design`` leaves alone, are the likely place, since the c4 leaves are small buffers. Two faults of the first tries of this stage
were found on r1: a ``sky130_fd_sc_hd__probe_p_8`` chosen as a buffer, whose output has no pin shape on met1 to met4
(GRT-0029), until the stage applied the platform's don't-use list; and a global router without pin access for the
new cells. The detailed route of the repair did not stay local. Its first pass worked over the whole block
(24,226 violations), so the stage costs about as much as the first detailed route.

The repair's reroute took 48 minutes, 29 of them in the detailed route and 25 in two rounds of antenna repair (269
and 42 diodes), and ended with no router or antenna violation.

Sign-off ran in two parts, every check but DRC and LVS first (``--only function,logic,timing,layout,project``,
10 minutes), which gave ``SIGNOFF FAIL`` with 24 checks passed, and then DRC and LVS, which passed. Against r1:

========================== ====================== ======================
Figure                     r1 (c3, no repair)     r2 (c4, repaired)
========================== ====================== ======================
Setup at ss, func          -0.106 ns              +0.180 ns
Hold at ff                 +0.009 ns              +0.065 ns
Slew over 1.5 ns, ss       122 pins, 1.75 ns      97 pins, 4.65 ns
Capacitance, ss            7 pins                 15 pins
Clock-pin slew at tt       236 ps, 128 pins       250 ps, 1,025 pins
Clock skew (sign-off)      0.97 ns                0.85 ns
Port register skew         0.598 ns               0.365 ns
Power on the workload      112.8 mW               113.7 mW
IR drop                    0.03%                  0.03%
Standard-cell area         369,314 um2            378,980 um2
========================== ====================== ======================

Setup, hold and the port skew now pass. The slew and capacitance misses moved to the SRAM address nets::

    fail slew/func/ss_100C_1v60: 97 pins over; worst u_row_sram_5/u_macro/addr1[3] 4.65 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 15 pins over; worst u_row_sram_5/wire7938/X 188.7 fF (at most 81.49)

``repair_design`` split the long address nets with buffers placed along the estimated route, which runs through
the SRAM halos and channels, and ``detailed_placement`` then moved some of them up to 229 um to a legal site::

    total displacement       3307.6 u
    max displacement          228.8 u

A buffer moved that far drives the whole wire again, and the SRAM pin behind it sees 4.65 ns. The next repair has to
keep its new buffers where they were meant to be (a displacement limit, or the halos opened to buffers), and the
tree needs stronger leaves for the typical-corner clock slew: c4 made the leaves small to match the gate delay,
which took the clock-pin slew over 150 ps at a third of the registers.

The project's own scripts on r2: the scan flush passes (eight chains, 3,636 flops), the four-state reset simulation
of the final netlist passes, the hold buffers take 0.02% of the standard-cell area (9 buffers), and the floorplan
check passes. DRC and LVS ran afterwards in a run of their own (``--only drc,lvs``, 33 minutes) and both passed.

.. image:: r2_layout.png

The routed r2 layout from its GDS (met2 red, met3 green, met4 yellow, met5 purple).
