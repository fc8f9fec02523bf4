=============================================
e4: the B ECO without pin_access (trial)
=============================================

Trial e4 ran ``LEVELS=b make signoff`` in run r7a's clone, on r7a's signed-off A database, with the ECO changed in
two ways that are not committed: no ``pin_access`` ahead of the incremental global route, and the ECO's extraction
in an OpenROAD session of its own on the A database, as the routed repair does it. In e3 the ECO's first detailed
routing pass started from 30,188 violations and took about 100 minutes of its 2 h 6 min, since ``pin_access`` makes
the detailed router work over the whole block (run rp1).

The first attempt removed ``pin_access`` alone and stopped in detailed routing with DRT-1010 (non-orthogonal wires,
on clock and SRAM address nets among others), which the extraction inside the same session leaves behind. With the
extraction moved out, the ECO ran as follows::

    Before ECO: 703 slew and 0 capacitance violations
    After repair: 10 slew and 0 capacitance violations
    ECO cells added, resized or moved: 743
    Rerouted nets: 2126
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 12792.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:08:40, elapsed time = 00:28:03, memory = 4884.40 (MB), peak = 5125.96 (MB)
    [INFO ANT-0002] Found 16 net violations.
    [INFO GRT-0015] Inserted 73 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The detailed routing of the changed nets took 28 minutes from 12,792 violations to none, against about 100 minutes
from 30,188 in e3. The incremental global route without ``pin_access`` finished with congestion, which the first
detailed route accepted, and the detailed route after the first antenna round refused it (DRT-0352). B was not built,
and main keeps the ECO of e3. The ECO's antenna rounds need guides without congestion, for example by routing the
antenna nets' guides again with the congestion iterations of the flow's global route, before the change can be taken.
