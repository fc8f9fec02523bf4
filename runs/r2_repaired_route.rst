===========================================
r2: tree c4, lighter met1 and routed repair
===========================================

r2 takes the placement of r1 and the flow's current scripts: the c4 clock tree, global-route adjustments of 0.6,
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
