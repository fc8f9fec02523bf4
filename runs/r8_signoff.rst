======================================================
r8: make signoff from a clean clone, stopped in repair
======================================================

Run r8 is ``LEVELS=a make signoff`` in a fresh clone of commit 21e2926 (r7a's flow) with an empty build folder,
started at 13:18 UTC with eight threads, to give A's sign-off in one piece. Beside it ran trials t15 to t17 (run c9),
the ECO trial e5 and, from 14:58, run r10. It stopped after 4 h 45 min in the routed repair, and nothing after that
stage ran.

.. image:: r8_routed_units.png

r8's routed database before the repair, coloured by unit (``scripts/unit_picture.py``): cell area 29.7% in the west
third, 60.3% in the middle and 10.0% in the east.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis to placement          longest legalization move 142.4 um (FLW-0920)                       about 15 min
Clock tree                      balance window 2.684 to 3.490 ns at the placement estimate          4 min
Global route                    no overflow; 4 trunk nets with more than 50 um on met1 or met2      16 min
Detailed route                  clean, with its antenna rounds                                      123 min
Repair on the routed database   stopped in its second round with DRT-0352                           about 120
                                                                                                    min
=============================== =================================================================== ==========

The database differs from r7's although the inputs are the same: the global route's database hash differs from r7's,
and the detailed router took the east root net the long way. The routed repair found ten detoured nets, the east
root net among them::

    Before repair: 56 slew and 9 capacitance violations
    worst slack max -1.27
    Detoured net clock_root_1_clock: 3946 um routed, pins 1709 um apart
    Detoured net clock_branch_79_clock: 1891 um routed, pins 271 um apart
    Detoured net net7894: 2410 um routed, pins 249 um apart
    Detoured nets: 10, 6 diodes removed
    After round 1: 25 slew and 6 capacitance violations
    worst slack max -0.88

The second round's incremental global route ended congested, which its ``-allow_congestion`` accepts, and the
detailed route after the antenna repair that followed stopped::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO ANT-0002] Found 5 net violations.
    [INFO GRT-0015] Inserted 37 diodes.
    [ERROR DRT-0352] Input route guides are congested.
    Error: route_repair.tcl, 209 DRT-0352

Trials e4 and e5 met the same stop in the B ECO, and e5 showed that ``repair_antennas -allow_congestion`` gets
through it.

Findings
========

- The antenna rounds of the routed repair, the final stage and the B ECO now run ``repair_antennas -allow_congestion``
  (14745dd).
- r8's routed repair was already far from r7's (setup -0.88 ns after its first round, against +0.20 ns before repair
  in r7), because its detailed route sent the east root net and nine other nets the long way. The lifted trunk guides
  of run c9, which r8 does not have, keep the root nets on met3 and met4.
- A's sign-off in one piece from a clean checkout is still missing. r8 gives no sign-off figures.
