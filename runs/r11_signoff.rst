=====================================================
r11: make signoff from a clean clone of 42fbfca
=====================================================

Run r11 is ``LEVELS=a make signoff`` in a fresh clone of commit 42fbfca with an empty build folder, started at
21:16 UTC with eight threads (beside trial q1 and run e6). 42fbfca carries the new trunk (run c9) and the routed
repair that estimates its new nets (trial q1). It was the third attempt at one ``make signoff`` in one piece, after
r8 and r10.

Stages
======

=============================== =================================================================== ==========
Stage                           Result                                                              Time
=============================== =================================================================== ==========
Synthesis to placement          44,537 synthesized cells (same netlist as r10); longest             20 min
                                legalization move 128.5 um (FLW-0920)
Clock tree                      balance window 2.685 to 3.278 ns at the placement estimate          4 min
Global route                    no overflow (met4 12.37% used); 52 guides of 15 trunk nets lifted   12 min
                                (2,946 um), no trunk net over 50 um of met1 or met2 after it
Detailed route                  clean with its antenna rounds                                       128 min
Repair on the routed database   before: 0 slews, 0 capacitances, setup +0.01 ns, hold +0.06 ns at   stopped
                                its extraction; 13 cells resized, 4 buffers, 17 cells moved (19.2
                                um at most, FLW-0920), 86 nets routed again and clean; then 3
                                antenna nets, and the first antenna round at a 30% margin inserted
                                1,491 diodes (15,656 violations in the next routing pass)
=============================== =================================================================== ==========

The placement differs from r10's (legalized wire length 1,909,634 um against 1,913,880 um) although the netlist and
the flow up to routing are the same, so the two builds are not copies of each other.

Stop and resumption
===================

The antenna round's reroute and the further rounds at the margin (r10's final stage needed 90 minutes for the same
kind of rounds) would have ended the build after the session's limit. The run was stopped by hand at 00:39 UTC, the
routed repair's first antenna round was changed to repair at the rule's own ratios (fc08f6a), and ``LEVELS=a make
signoff`` started again in the same folder at 00:40 (run r11a), taking the stages up to detailed routing over by
content stamp. So r11 does not give a one-piece result either.

r11a: the rest of r11 at fc08f6a
================================

The repair again found 0 slews and 0 capacitances before it, setup +0.01 ns and hold +0.06 ns, made the same
changes (13 resized, 4 buffers, 17 cells moved by 19.2 um at most, 86 nets routed again, clean), and found 3
antenna nets. The first round at the rule's own ratios inserted 7 diodes and left one net; the second, still at the
30% margin, inserted 1,484 diodes::

    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 7 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1484 diodes.

That reroute, the final stage and the sign-off would not have finished within the session, beside B's ECO and
sign-off (run e6), and r11a was stopped by hand at 01:08 UTC. Since d53f9be every antenna round of the routed repair,
the final stage and the ECO repairs at the rule's own ratios. Neither r11 nor r11a has a routed repair result, a
final database or a sign-off verdict.
