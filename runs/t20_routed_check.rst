=====================================================================
t20 to t22: the B ECO's routed check, put-back and buffers of its own
=====================================================================

Run r14's B (record r14) showed a weakness of the ECO's routed check (``eco/eco_routed.tcl``): its second round
resized three drivers, legalization carried them up to 18.3 um, the put-back rule returned all three to their A
master and place, and the round changed nothing, so two pins stayed over the 1.0 ns limit. Three trials, each in a
folder of its own with three threads or fewer, beside run r15's A build, looked at the check alone.

t20: repair passes without routing
==================================

Trial t20 loaded r14's final A database with B's constraints (``eco/flow.sdc``) and the ECO's extraction of that
database (r14's B ``6_0_eco_slow.spef`` and ``6_0_eco_fast.spef``), froze the clock tree as the check does, and ran
the repair passes of 3b1811e's check (repair at 10% margin, legalization of the changed cells with every other cell
locked, put-back of A cells moved over 10 um, which then stay dont_touch) without routing. Two threads, 17:15 to
17:18 UTC, and again from 17:32 to 17:34 UTC with the pins over the limit listed after each pass::

    Before: 819 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 330 slew violations.
    [INFO RSZ-0039] Resized 309 instances.
    [INFO RSZ-0038] Inserted 31 buffers in 157 nets.
    Routed round 1, pass 1: 8 slew and 0 capacitance violations
    Routed round 1, pass 1: 5 cells put back over 10 um: u_egress/_0952_ u_registers/_3164_ ...
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
    Routed round 1, pass 2: 8 slew and 0 capacitance violations
    Routed round 1, pass 2: 0 cells put back over 10 um:
    End: 8 slew and 0 capacitance violations
    changed 336 far 0 kept 5

The five cells put back stayed dont_touch through the second pass, and no A cell ended over 10 um from its place.
The 8 pins that both passes left are the loads of one net, ``u_trellis/net7921`` (a buf_6 into eight loads, 1.02 to
1.03 ns at ss); repair found the net and did not change it. t20 shows the passes working; it does not show a
put-back net being buffered, since none of the five put-back nets was over the limit once back.

t21: 3b1811e's check on r12's B
===============================

Trial t21 ran the routed check of 3b1811e (the passes above; no buffers of its own) alone on the B database of run
r12 (record r12: the ECO of ba4f1b7, without the routed check, on r12's A), with r12's A database as the reference
for moves. Three threads, 17:43 to 18:57 UTC::

    After routing: 13 slew and 0 capacitance violations
    [INFO RSZ-0039] Resized 13 instances.
    Routed round 1, pass 1: 3 cells put back over 10 um from their place in A
    Routed round 1: 10 cells changed, 34 nets routed again
    After routed round 1: 5 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    Routed round 2: 2 cells changed, 4 nets routed again
    After routed round 2: 3 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 1 slew violations.
    Routed round 3: 0 cells changed, 0 nets routed again

The detailed routes of the rounds took 28, 10 and 3 minutes. The three pins left, read on t21's database with its
last extraction::

    Pin place7079/A ^ (corner slow)                                     slew 1.03  Slack -0.03 (VIOLATED)
    Pin u_registers/g_bank[1].value[9]$_SDFF_PP0_/SCD ^ (corner slow)   slew 1.03  Slack -0.03 (VIOLATED)
    Pin u_registers/g_bank[3].value[23]$_SDFF_PP1_/Q ^ (corner slow)    slew 1.03  Slack -0.03 (VIOLATED)

All three are on ``applied_config[107]``: the register ``u_registers/g_bank[3].value[23]`` (sdfxtp_1 at 1,356.5,
587.5 um) drives its scan neighbour 7 um away and the buffer ``place7079`` (buf_2 at 1,234.6, 614.7 um), about 150
um of wire. Repair resized the register, the placer carried it over 10 um, and it went back; after that the net is
judged by its placement estimate, which is under the limit, so repair sees nothing to do, although the routed net
stays at 1.03 ns. The third round repeated the reroute and extraction of an unchanged database.

Fix
===

4b4d362: the pins over the limit at the round's extraction whose nets no pass changed, and any that the estimate
still shows after the passes, get a buf_4 of their own (``eco_buffer_left``). Where the driver's pin is over the
limit, the buffer goes beside the driver and takes the loads over 20 um away (all loads if there is none); otherwise
it goes to the centre of the loads that are over the limit and takes those. A round that changes nothing ends the
check, and the log lists the pins over a limit after each extraction.

t22: the fixed check on t21's database
======================================

Trial t22 ran the check of 4b4d362 on t21's database, three threads. A first attempt, before ``eco_unrepaired``,
resized the register, put it back, saw no slew in the estimate and ended with ``Routed round 1 changed nothing``,
with the three pins still over. The second attempt, 19:09 to 19:52 UTC::

    After routing: 3 slew and 0 capacitance violations
    [INFO RSZ-0039] Resized 1 instances.
    Routed round 1, pass 1: 1 cells put back over 10 um from their place in A
    Routed round 1: buffer eco_slew_1_08577 on applied_config[107] for 1 of 2 loads
    Routed round 1, after 1 buffers: 0 slew and 0 capacitance violations
    Routed round 1: 1 cells changed, 2 nets routed again
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    After routed round 1: 0 slew and 0 capacitance violations
    worst slack max 0.56
    worst slack min 0.03

The buffer moved 2.8 um in legalization. The detailed route of the 2 nets went 148, 73, 33, 0 violations, and the
antenna round's route 18, 0.

What these trials do not show
=============================

t22's database is r12's B with two further pieces (t21 and t22) on a tree that misses the skew target (record r12),
so it is not a candidate for B's sign-off; t22 checked the routed check's own extraction only, not sign-off. The
whole ECO with this check has not run from an A database in one piece. t21 and t22 started from a database whose
pins were already near the limit; the check on the output of the ECO's first routing, as in r14's B, has not run.
