=================================================
rp2: detoured nets in the routed repair's rounds
=================================================

Run r6's electrical misses of the A level, 30 slews up to 1.992 ns and 2 capacitances, lie on two nets of the
register file: ``u_registers/_0833_`` (driver ``_3040_``, 4 loads) and ``u_registers/net6222`` (driver
``place6231``, 14 loads). The repair on the routed database (``flow/route_repair.tcl``) takes a net whose route is
more than 1.5 times its pins' spread out of repair for a round and routes it again, so that repair does not buffer
along a detour. Both nets were detoured in r6's first round (591 and 883 um for pins 193 and 276 um apart), were
routed the long way again (606 and 889 um), were taken out once more in the second round, and were never repaired.
r6's log::

    After round 1: 30 slew and 2 capacitance violations
    Detoured net u_registers/_0833_: 606 um routed, pins 193 um apart
    Detoured net u_registers/net6222: 889 um routed, pins 276 um apart
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    After round 2: 30 slew and 2 capacitance violations

Change
======

A net is taken out of repair in the first round only; from the second round on repair buffers it like any other.
The rounds go on while the count of slew and capacitance violations falls, up to three (two before).

Trial t12
=========

t12 ran ``make repair`` at commit 0021259 with the changed ``flow/route_repair.tcl``, in a copy of r6's build
folder, so that the content stamps kept every stage up to detailed routing and ran the repair alone, on r6's routed
database (eight threads; 133 minutes, with the B ECO and two sign-off runs beside it and the trial at a lower
priority). Its first round repeats r6's exactly. The layout is r6's (see run r6's picture) with the few cells below.

=========================== ======================== ========================
Figure (the stage's own     r6                       t12
extraction, ss)
=========================== ======================== ========================
Before repair               48 slews, 6 capacitances 48 slews, 6 capacitances
After round 1               30 slews, 2 capacitances 30 slews, 2 capacitances
Round 2 repair              2 buffers in 3 nets      4 resized, 2 buffers in 5 nets, 15 nets
                                                     routed again, 19 diodes
After round 2               30 slews, 2 capacitances 10 slews, 0 capacitances
Round 3                     --                       nothing to repair; stops
Setup, hold (own margins)   +0.34 ns, +0.06 ns       +0.34 ns, +0.06 ns
Longest move                17.5 um                  17.5 um (round 2, FLW-0920)
=========================== ======================== ========================

The 10 slews left are all on ``clock_root_0_clock``, the root net that the global route took onto met1 and met2
(runs c6 and c7)::

    Pin                                    Limit    Slew   Slack
    clock_quarter_0/A                       1.50    1.57   -0.07 (VIOLATED)
    clock_diode_4/DIODE                     1.50    1.57   -0.07 (VIOLATED)
    clock_quarter_1_split_15/A              1.50    1.57   -0.07 (VIOLATED)
    ...
    clock_quarter_1/A                       1.50    1.55   -0.05 (VIOLATED)

Repair leaves clock nets alone. Sign-off read these pins under 1.5 ns in r6, where the stage's own extraction had
counted them among its 30. No data pin and no capacitance is over the limit after t12's repair. The repaired
database was not signed off: the A figures in the README remain those of run r6, on whose database the B ECO runs.
The change goes into the flow for the next run.
