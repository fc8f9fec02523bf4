==============================================
rp1: repair on the routed database, run on r3
==============================================

The repair on the routed database (``flow/route_repair.tcl``, ``make repair``) extracts the routed layout as sign-off
does, repairs slew, capacitance, setup and hold against that extraction, and reroutes what it changed. On run r3 it
left 43 slew and 3 capacitance violations at ss, and its detailed route worked over the whole block although only
107 nets had lost their wires. This run finds the causes and tries the changed stage on a copy of r3's routed
database (``5_routed.odb``), with 4 threads.

Causes
======

Detoured nets
-------------

The 132 slew violations that the stage found before repair lie on 12 nets, most of them at diode pins. Each of these
nets is routed 1.6 to 7.7 times the spread of its pins, and for the two nets looked at, the global-route guides kept
in the database run the same way. ``u_hist_sram_0/net6368`` goes from its driver in the channel between
``u_surv_sram`` and ``u_row_sram_5`` west past the load, down the channel beside ``u_hist_sram_0`` to the core's
south edge, east along the strip under ``u_surv_sram`` and up the channel again. ``history_write_mask[0]`` climbs
550 um north to cross from x = 1,030 to 1,560 um. Routed again in this run (rp1), they come out within 15% of their
pins' spread, with 9 diodes in place of 92:

============================== ============ ============= ====== ============= ======
Net                            Pins apart   Routed in r3  Diodes Routed in rp1 Diodes
============================== ============ ============= ====== ============= ======
``u_hist_sram_0/net6368``      347 um       1,914 um      27     326 um        0
``trace_captured[3]``          294 um       1,632 um      1      326 um        0
``u_history/net6622``          325 um       2,492 um      2      332 um        0
``history_write_mask[0]``      641 um       2,320 um      16     683 um        2
``history_write_mask[2]``      592 um       2,239 um      4      662 um        4
``u_row_sram_5/net7085``       546 um       1,387 um      3      542 um        0
``net8155``                    460 um       2,045 um      1      541 um        0
``u_row_sram_5/net7227``       550 um       2,080 um      5      571 um        0
``u_history/net7915``          482 um       1,754 um      9      512 um        1
``net8177``                    363 um       1,938 um      2      423 um        0
``u_mirror_predictor/net7847`` 657 um       1,060 um      21     742 um        0
``history_write_data[5]``      539 um       1,732 um      1      612 um        2
============================== ============ ============= ====== ============= ======

A fresh global route of r3's clock-tree database with the flow's settings gave the same total wire length as r3's
first global route (3,150,346 um). In it, six of the eight nets that exist at that stage run within 1.6 times their
spread (``u_hist_sram_0/net6368`` 373 um, ``u_mirror_predictor/net7847`` 642 um), and two are already detoured
(``u_row_sram_5/net7227`` 1,973 um, ``net8155`` 1,166 um). Most of the detours therefore arose later in the
global-route stage, in the incremental reroutes after its repair and after each of its ten antenna rounds, which
moved cells around every group of new diodes. Which of these steps made them was not traced.

The third capacitance miss of r3 (the history write-mask flops, 464 fF) is the same detour: ``history_write_mask[0]``
reaches both history SRAMs, and 2.3 mm of wire is most of that load.

Why so many diodes
------------------

The diodes follow the detours. sky130's limit on metal side area over gate area is 400 without diffusion and rises
by about 400 per um2 of diode diffusion past the first diode. A ``diode_2`` (0.43 um2) thus lifts the limit to about
2,770, and each further one adds about 174, which beside a ``buf_2`` input (0.159 um2 of gate) covers only some
17 um more of met3. With the 30% margin that global route's antenna repair keeps, a net that runs 1.5 mm too far
draws a few dozen diodes. They load the nets by about 1 fF each and do not cause the slew.

Why the repair left them
------------------------

``repair_design`` had no estimated parasitics (EST-0027). It sees the slew from the extraction, but it places buffers
along the Steiner tree of the pins, on which these nets are short, so it only resized the drivers. No driver can
make up for 1.5 to 2.5 mm of met1 to met3 wire. The stage's count after repair (45) also took every net that it had
rebuilt as one without wire.

Why the router started over
---------------------------

The stage ran ``pin_access`` before global routing, so that the global router had access points for the new cells.
The detailed router then routed the whole block from its first pass on (21,782 violations, as many as r3's first
detailed route had), and it did not trip over the extracted wires described below, so it cannot have read the
untouched nets' wires. We take it that ``pin_access`` loads the router's design before the routing is read, and
``detailed_route`` reuses that design. Without the command, on the same database, the router kept every untouched
wire: its first pass found 280 violations with only the 12 detoured nets rerouted, and 782 in the full stage below.
The global router laid the new cells' nets without it and without complaint.

With the router reading the design itself, a second fault showed. ``extract_parasitics`` changes the wires in the
session where it runs: after it, the router stopped on 41 wires that met a macro or cell pin at a slant (DRT-1010,
non-orthogonal wire), which it did not do without the extraction. The extraction therefore runs in a session of its
own, on a copy of the database that the stage writes for it.

Fix
===

``flow/route_repair.tcl`` now does the following:

* It extracts in a separate openroad session, on a copy of the database written for it.
* It takes the diodes off every net that misses the slew or capacitance limit and is routed over 1.5 times the
  spread of its pins, and destroys its wire, so that global and detailed route lay it again directly. Repair leaves
  such a net alone in that round (dont-touch). The diodes are only disconnected until the antenna repair is done,
  because destroyed at once they made ``repair_antennas`` crash (signal 11 in ``RepairAntennas::setDiodeLoc``).
* It no longer runs ``pin_access`` ahead of ``global_route -end_incremental``.
* It extracts again after the reroute and the antenna rounds, and repeats the whole round once if slew or capacitance
  violations remain.

Global route and the antenna repair of the global-route stage (``flow/global_route.tcl``, ``flow/antennas.tcl``) are
unchanged.

Results
=======

Both columns come from the same check: a fresh extraction of the filled database (max, nominal and min rules with
the kit's cut resistances), the flow's routed SDC, and the ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 Liberty in
one session. On r3's final database it gives sign-off's figures exactly (43 and 3 at ss, +0.108 ns and +0.077 ns).
Times are minutes and seconds of the tool's own reports. Pin access runs at the start of every detailed route, and
the antenna round is its pin access plus its routing.

==================================== ======================= =======================
Figure                               r3 (8 threads)          rp1 (4 threads)
==================================== ======================= =======================
Slew violations, ss / tt / ff        43 / 0 / 0              0 / 0 / 0
Capacitance violations, ss / tt / ff 3 / 0 / 0               0 / 0 / 0
Setup slack                          +0.108 ns               +0.174 ns
Hold slack                           +0.077 ns               +0.078 ns
Longest legalization move            20.6 um (wire8768)      20.6 um (wire8768)
Nets rerouted                        107                     97 (12 detoured)
First detailed-route pass            21,782 violations, 7:49 782 violations, 2:20
Detailed route                       29:27                   5:03
Pin access                           3:37 and 3:44           6:11
Antenna round                        126 diodes, 5:21 + 6:23 112 diodes, 8:24 + 9:27
Whole stage                          52 min                  36 min
==================================== ======================= =======================

The stage itself read 132 slew and 9 capacitance violations before and none after its first round, so the second
round did not run.

Not checked
===========

* The sign-off command did not run on the result. The figures above come from the check described under Results.
* DRC and LVS of the result. The detailed router ended with no violation and the antenna check with none.
* The detours are cured where they show, in the repair on the routed database. The global-route stage that makes
  them (``flow/global_route.tcl``, ``flow/antennas.tcl``) is unchanged, and a net that is detoured but meets the
  limits keeps its detour and its diodes. The block's 5,421 diodes (about a tenth of its cells) were not reviewed.
* The change ran on r3's routed database only, not yet in a whole flow run such as r5.
* The repair buffer ``wire8768`` still moves 20.6 um in legalization, as in r3, over the stage's 10 um warning
  (FLW-0920).
* The 1.5 times spread that marks a net as detoured was set from these 12 nets. A many-pin net can exceed it without
  a detour, and would then only lose its diodes and be routed again.
* The shift mode, and the clock-pin slew at tt, which the repair does not touch.
* Pin access takes about 7 minutes on 4 threads at each detailed route, antenna rounds included, and is now the
  larger part of the stage.
