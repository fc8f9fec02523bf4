==========================================
e6: the B ECO on trial q1's A database
==========================================

Run e6 is the B stepping's ECO and B's steps of ``make signoff`` on the A database of trial q1 (record q1), the
first A database with the new clock trunk that signs off: r10's routed database, repaired and finished at 42fbfca,
``SIGNOFF PASS`` with clk skew 0.527 ns at ss. It ran in q1's folder with six threads for the ECO.

First attempt, stopped
======================

``make signoff`` in q1's folder started the ECO beside A's sign-off at about 22:35 UTC. Its repair went as planned::

    Before ECO: 849 slew and 0 capacitance violations
    worst slack max 0.41
    worst slack min 0.06
    After repair round 1: 0 slew and 0 capacitance violations
    Round 1: 10 resized cells over 10 um from their place
    After legalizing: 0 slew and 0 capacitance violations, worst hold slack 0.057 ns
    After repair: 0 slew and 0 capacitance violations
    worst slack max 0.62
    worst slack min 0.06
    ECO cells added, resized or moved: 722
    Rerouted nets: 2050

No slew is left at the ECO's extraction: the frozen root nets of the new trunk are within 1.0 ns, where e3 kept 10
pins of r7's west root net at 1.066 ns. Detailed routing went from 27,035 violations in its first pass to none in
twelve. The antenna check then found 69 nets, and the first round, with its 30% ratio margin, inserted 1,426 diodes::

    [INFO ANT-0002] Found 69 net violations.
    [INFO GRT-0015] Inserted 1426 diodes.

With the 722 cells of the repair that is 2,148 cells, 4.2% of A's 51,158 standard cells, over the ECO's 4% budget,
and the round's reroute had just begun. The run was stopped by hand at 23:55 UTC, and the ECO's first antenna round
now repairs at the rule's own ratios, later rounds with the margin, as A's final stage does since q1 (ad6d6a0).

Second attempt, stopped
=======================

``LEVELS=b make signoff`` in the same folder at ad6d6a0 (A's stages unchanged, taken over by content stamp), from
00:00 UTC, six threads. The repair gave the same result (849 slews before, none after, 722 cells touched, 2,050 nets
routed again), and the detailed routing again went from 27,035 violations to none in twelve passes (about 67
minutes). The antenna rounds then ran::

    [INFO ANT-0002] Found 69 net violations.
    [INFO GRT-0015] Inserted 109 diodes.          (first round, at the rule's own ratios)
    [INFO ANT-0002] Found 5 net violations.       (after 11 routing passes, 3,914 violations to none)
    [INFO GRT-0015] Inserted 1303 diodes.         (second round, still at the 30% margin)

722 + 109 + 1,303 is 2,134 cells, 4.17% of A's 51,158, over the 4% budget again, and the reroute of the second round,
a possible third and B's sign-off would have run past the session. The run was stopped by hand at 01:51 UTC. Since
d53f9be every antenna round of the ECO, the routed repair and A's final stage repairs at the rule's own ratios.

What e6 shows
=============

- With the new trunk the ECO leaves no slew at 1.0 ns at its extraction, frozen root nets included. B's one
  data-limit miss of run e3 (A's west root net at 1.066 ns) is therefore not expected on a B built on q1's database;
  B's sign-off has not run on it to show it.
- The ECO's repair itself touches 1.41% of A's cells (722 of 51,158). The antenna rounds decide whether the 4% budget
  holds: 109 diodes at the rule's ratios, against 1,426 and 1,303 at the margin.
- No B database was written, so no B figure of e6 stands in the README.
