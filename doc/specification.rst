==========================
camaqua-irr specification
==========================

camaqua-irr removes specular interreflections from the output of a laser-line profiler. It sits between the imager's
peak detector and the profile formatter. Every core cycle it can take one sensor column carrying up to three candidate
peaks, score each candidate, and advance a four-state Viterbi trellis (candidate 0, 1 or 2, or no return) by one
column. At the end of each 1,024-column profile a traceback walks the survivor pointers backwards and sends one point
per column, so the formatter receives the most plausible laser line with secondary reflections from shiny surfaces
removed. Configuration and counters sit behind an AXI4-Lite register file on a slower control clock.

This document is the reference for the RTL, the reference model (``model/``) and the testbench. The ports and
registers are given in the Interface document. Where this document and the plan differ, this document holds.

Data flow
=========

A column passes through these units, all on ``clk``:

================================ ==================================================================================
Unit                             Job
================================ ==================================================================================
``irr_ingress``                  skid buffer, column count, framing check, profile start and end, input interlock
``irr_window``                   2R+1 columns around the scored column, padded with empty columns at the edges
``irr_history``                  reads the latest completed profile in column order and keeps rows c-R to c+R
``irr_band_scorer``              distance of each candidate from the calibrated laser-plane band
``irr_neighbor_scorer``          all-pairs compare with every valid candidate in columns c-R to c+R
``irr_mirror_predictor``         penalty for candidates where a secondary reflection would land
``irr_branch_metric``            weighted node costs and the 16 transition costs, folded into 16 branch costs
``irr_trellis``                  add-compare-select of four states, survivor pointers, final state
``irr_survivor_store``           writes the seven single-buffered SRAMs in alternating address order
``irr_traceback``                reads survivors and rows backwards, writes history, feeds the output
``irr_egress``                   16-point output FIFO
``irr_registers``                AXI4-Lite slave, register file, applied bank and counters on ``ctrl_clk``
================================ ==================================================================================

R is the parameter ``NEIGHBOR_RADIUS`` (1 to 3). The design is built with the default of the top module, which is 1.

Numbers and notation
====================

A row is unsigned 10.6 fixed point (1/64 pixel). The value 0xFFFF is reserved and means no return. Intensity is a
10-bit unsigned value and width a 6-bit unsigned value. ``sat8(x)`` is ``min(x, 255)`` for ``x >= 0``. ``>>`` on an
unsigned value is a logical shift, ``>>>`` on a signed value an arithmetic shift (rounding toward minus infinity).
All arithmetic below is exact integer arithmetic unless a width is stated.

Candidate k of column c (k = 0, 1, 2) has row ``r[k]``, intensity ``i[k]``, width ``w[k]``. It is valid when its valid
bit in the beat is set and its row is not 0xFFFF. An empty column has no valid candidate.

Scoring
=======

Every valid candidate gets six terms, each 0 to 255. The configuration values (B0, B1, B2, H, the weights, the mirror
gain and tolerance, the no-return cost and the gap cost) are the core's shadow copy for the profile (see Configuration
below). History rows ``h(j)`` come from the latest completed profile (see History). ``hist_on`` is true when the
profile is scored with history.

Band term
---------

The band center at column c, in 1/64 pixel, is::

    center(c) = B0 + ((B1 * c) >>> 8) + ((B2 * c * c) >>> 18)

with B0 unsigned 16-bit and B1, B2 signed 16-bit. Then ``d = |r - center(c)|``, ``excess = max(0, d - H)`` and
``T_band = sat8(excess >> 4)``.

Neighbor term
-------------

For each column j with ``c - R <= j <= c + R`` and ``j != c``, ``e(j) = sat8(min_m |r - r_j[m]| >> 4)`` over the valid
candidates m of column j, and ``e(j) = 255`` when column j has no valid candidate or lies outside 0 to 1023.
``T_nbr = sat8((sum of e(j)) >> 2)``.

Temporal term
-------------

``T_temp = sat8(|r - h(c)| >> 4)`` when ``hist_on`` and ``h(c) != 0xFFFF``, else 0.

Mirror term
-----------

The local slope is ``slope = h(c+1) - h(c-1)`` (signed). It exists when ``hist_on``, ``1 <= c <= 1022`` and neither
row is 0xFFFF. Candidate m is brighter than candidate k when ``i[m] > i[k]``, or ``i[m] == i[k]`` and ``m < k``. For
each valid brighter candidate m the predicted reflection row is::

    p = r[m] + ((G * slope) >>> 6)

with the mirror gain G signed 8-bit. ``T_mirror = 255`` for candidate k when the slope exists and some valid brighter m
gives ``|r[k] - p| <= TOL`` (TOL unsigned 16-bit), else 0.

Intensity and width terms
-------------------------

``T_int = (1023 - i) >> 2`` and ``T_width = w << 2``.

Node cost
---------

With the 4-bit weights W_band, W_nbr, W_temp, W_mirror, W_int and W_width::

    node[k] = W_band*T_band + W_nbr*T_nbr + W_temp*T_temp + W_mirror*T_mirror + W_int*T_int + W_width*T_width

which is at most 22,950. An invalid candidate has ``node[k] = 65535``. The no-return state has ``node[3] = NR_COST``
(15 bits).

Transition cost
---------------

``trans[p][s]`` is the cost of going from state p in column c-1 to state s in column c:

* both candidates (p, s < 3): ``W_jump * sat8(|r_c[s] - r_(c-1)[p]| >> 4)``, using the rows as received, valid or not;
* exactly one of p and s is 3: the gap cost (8 bits);
* both are 3: 0.

Trellis
=======

Path metrics are 19 bits wide and wrap modulo 2^19. Metric a is less than metric b when bit 18 of ``(a - b) mod
2^19`` is set. The spread between the four metrics is at most the largest branch cost (65,535 + 3,825), well under
2^18, so the compare is exact.

At column 0, ``pm[s] = node[s]`` and every survivor pointer is 0. At column c > 0, for each state s::

    cost[p] = pm[p] + trans[p][s] + node[s]   (mod 2^19)
    pm'[s]  = the least cost[p]; on equal metrics the lowest p wins
    sp[s]   = that p

The survivor word of column c is ``{sp[3], sp[2], sp[1], sp[0]}``, two bits each, sp[0] in the low bits. After column
1023 the final state is the state with the least metric, the lowest index winning a tie.

An invalid candidate never lies on the chosen path, because replacing it by the no-return state in the same column
saves at least 65,535 - 32,767 - 2 x 255.

Traceback and output
====================

The state of column 1023 is the final state. The state of column c-1 is ``sp_c[state(c)]``. Points leave in
descending column order, one for each column, so every profile gives exactly 1,024 points.

=========== ======= ==========================================================================
Bits        Field   Value
=========== ======= ==========================================================================
[15:0]      row     the chosen candidate's row, or 0xFFFF for state 3
[25:16]     column  c
[27:26]     state   candidate index, or 3 for no return
[28]        first   1 for column 1023, the first point of a profile
[29]        last    1 for column 0, the last point of a profile
[31:30]     seq     profile sequence number modulo 4, counted from 0 after a core reset
=========== ======= ==========================================================================

Every profile that the core starts after a reset is numbered, including a profile that a framing error completed
with empty columns.

History
=======

Traceback writes the row field of each point into one of the two history SRAMs, and that profile then serves as the
latest completed profile for scoring. Profiles are numbered n = 0, 1, 2 and so on after a core reset. Profile n is
scored against the output of profile n-2, which traceback wrote into buffer ``n mod 2``. Traceback of profile n writes
buffer ``n mod 2`` while profile n+1 is scored against buffer ``(n+1) mod 2``.

``hist_on`` is true for profile n when buffer ``n mod 2`` holds a complete traceback written after the last core
reset and after the last history clear. So the first two profiles after a core reset are scored without history. A
history clear is taken by the core at the start of a profile n. From then on neither buffer counts as written until the
traceback of profile n completes its buffer, so profiles n and n+1 are scored without history and profile n+2 uses
profile n's output.

The history word at address w holds column 2w in bits [15:0] and column 2w+1 in bits [31:16].

Input stream and framing
========================

A beat packs candidate k into bits [32k+31:32k] as row [15:0], intensity [25:16] and width [31:26]. Bits [105:96]
carry the column index, [106] the start marker, [107] the end marker and [110:108] the candidate valid bits (bit 108
for candidate 0). Bit [111] is reserved and ignored.

The core counts columns itself and processes exactly 1,024 per profile. Its input is in one of three states.

A start beat carries the start marker, column index 0 and no end marker.

Searching
  After a core reset, after a framing error has been completed, and whenever a profile boundary is reached while the
  block is disabled. Beats are discarded (accepted and dropped) until a start beat arrives, which is taken as column 0
  of a new profile. ``cand_ready`` is raised here only when the block is enabled and the interlock lets a start beat
  become column 0 on the next edge (see Memories and interlocks), so a start beat taken while searching starts its
  profile on its handshake. No framing error is raised while searching.

Running at column n
  The next beat must carry column index n, the start marker exactly when n = 0 and the end marker exactly when
  n = 1023. A matching beat is taken as column n. After column 1023 the count returns to 0 and the core stays
  running, so the next profile must follow with its start beat.

Filling
  A mismatching beat at column n raises a framing error. If n = 0, the beat is discarded and the core goes to
  searching. If n > 0, the core completes the profile with empty columns n to 1023 and then goes to searching. A
  mismatching start beat is not discarded. Its handshake has already happened, so it is kept in the input's hold
  register and becomes column 0 once the fill has ended (if the block is disabled by then, once it is enabled
  again). The profile starts when it becomes column 0, not at its handshake. Any other mismatching beat is discarded.
  While filling, ``cand_ready`` is low.

A framing error sets the framing bit of the interrupt status and adds one to the framing error counter.

Profile start and the block enable
==================================

A profile starts when the core takes its column 0, which is on the handshake of its start beat. The only exception
is a mismatching start beat held through a fill (see Filling), whose profile starts when it leaves the hold register.
When a profile starts, the core loads its shadow configuration from the applied bank in the control domain, and
takes a pending history clear. The shadow copy is used for every column of that profile, so a configuration never
changes inside a profile.

At a profile boundary (running at column 0, or searching) the core reads the enable bit. While it is 0 the core
holds ``cand_ready`` low and goes to searching. Clearing the enable in mid-profile therefore lets the current profile
finish, and the block then takes no further column. Setting it while disabled lets the core search for the next start
beat.

Because ``cand_ready`` is a register, a start beat can still be taken on the first ``clk`` edge after the ``ctrl_clk``
edge that clears the enable. Its profile then starts on that edge, with the bank and the history clear that were in
force before it, and runs to its end. The same holds when a control reset clears the enable.

Memories and interlocks
=======================

Six 1024x8 SRAMs hold the low and high byte of each candidate's row and a seventh holds the survivor words. All seven
are single-buffered. Profile n writes column c at address ``c`` when n is even and at ``1023 - c`` when n is odd.
Traceback of profile n reads its columns from 1023 down to 0, which is the address order in which profile n+1 writes.
The two 512x32 history SRAMs are used on port 0 only, each either written or read in a given profile.

The following rules keep every read ahead of the write that replaces it. They are what the interlock in
``irr_ingress`` enforces.

* No address of a macro is read and written in the same cycle.
* Column j of profile n+1 is taken only when traceback of profile n holds the data of column 1023-j (its j-th read)
  in its own registers. A read is issued only when traceback has room for its data, and a read in flight is never
  dropped. The count that ingress compares advances when the data is captured, not when the address is issued.
* Column 0 of profile n+1 is taken only when the trellis has decided column 1023 of profile n and traceback of profile
  n-1 has written its last point.
* Traceback takes the final state and the survivor word of column 1023 from the trellis registers, because the
  survivor SRAM is still being written at that address.

A stalled output therefore stalls the input but never corrupts it. With 24 idle cycles between profiles and the
output always ready, traceback leads the input by about 13 - R columns. With the 16-point output FIFO a burst of 20
cycles of ``point_ready`` low inside a profile, at any phase of traceback, costs the input nothing.

The Liberty view gives read data 0.36 to 0.53 ns after the falling edge. The kit's Verilog model gives it 3 ns after
the falling edge and makes it unknown 1 ns after the next rising edge. Each wrapper therefore captures read data at
the next rising edge into a register inside the wrapper, placed at the macro's pins, and a stalled consumer holds the
captured value.

Access schedule
---------------

Every SRAM access follows from the profiles that the core has started since its last core reset, numbered n = 0, 1, 2
and so on from that reset. Port 0 of a 1024x8 SRAM only writes and port 1 only reads. A 512x32 SRAM reads and
writes on port 0, and no port is accessed twice on one edge.

================ ===================================================== =============================================
SRAM             Written                                               Read
================ ===================================================== =============================================
row SRAMs        every column of profile n once, in column order, at   by traceback of profile n, columns 1023 down
                 the profile's address, including empty columns         to 0
survivor SRAM    the survivor word of every column of profile n once,  by traceback of profile n, columns 1022 down
                 in column order, at the profile's address              to 0
history buffer b by traceback of profile n (b = n mod 2), columns 1023  by profile n (b = n mod 2) when it is scored
                 down to 0, column c into word c/2 with byte mask 1100  with history, words 0 to 511 in order
                 for odd c and 0011 for even c
================ ===================================================== =============================================

Traceback reads column c of profile n after profile n has written it and before profile n+1 writes the same address,
which is its column 1023 - c. A history buffer is read only when a traceback since the last core reset has written
all of it, and it is never written while a profile is reading it.

A core reset cuts the schedule short wherever it is, and it restarts at profile 0. Accesses up to the edge on which
the core takes the reset (see Clocks, resets and modes) may still belong to the work that the reset cuts. After that
edge, up to the edge that takes the first start beat after the release, no SRAM is read or written.

Performance
===========

Throughput is one column per cycle. With 24 idle cycles between profiles and the output always ready, a profile takes
exactly 1,048 cycles from its first column to the next profile's first column, whatever R is. With ``point_ready``
high, the first point of a profile leaves at most 19 cycles after its last column was taken (about 12 + R), whatever
the gap between profiles, and the other 1,023 follow on consecutive cycles. The workload run of the testbench
prints both as ``FIGURE profile_cycles`` and ``FIGURE first_point_cycles``.

Clocks, resets and modes
========================

``ctrl_clk`` is ``clk`` divided by 2, generated outside the block, with its rising edges on every other rising edge of
``clk``. Paths between the two domains are ordinary synchronous paths.

Each reset port feeds a synchronizer that asserts at once and releases on the second edge of its clock. The two
stages of the synchronizers are the only flops in the block with an asynchronous clear. Each synchronizer output is
resampled by two further flops on the same clock, and these drive the reset of every register of the domain, the port
handshake flops included, so all registers of a domain enter and leave reset on one edge. A second synchronizer on
``ctrl_clk``, with its own two resampling flops, brings the core reset to AWREADY, WREADY and ARREADY. With
``test_mode`` = 1 the synchronizers are bypassed.

A domain therefore takes its reset on the third edge of its clock after the reset port falls. Its registers keep
their reset values up to the fourth edge after the port rises, and the domain runs again from the fifth. In between,
the domain is in reset. These counts are for a fall or rise that misses the setup or recovery window of the first edge
after it. One that meets the window adds one edge to each count. For example, if ``rst_n`` falls between ``clk``
edges 0 and 1, the core takes the reset on edge 3, and if it rises between edges 40 and 41, ``cand_ready`` can rise on
edge 45. Every output changes only on a rising edge of its own clock.

Core reset
  ``rst_n`` empties the pipeline, the trellis, the traceback, the output FIFO and the interlocks, clears both history
  buffers' written state and the profile count, and puts the input into searching. ``cand_ready`` and ``point_valid``
  are low from the third ``clk`` edge after ``rst_n`` falls, the edge on which the core takes the reset, so the
  streams can still transfer on that edge and the ones before it. Beats taken then are lost with the profile that the
  reset cuts, and points taken then belong to that profile. ``cand_ready`` can rise again on the fifth ``clk`` edge
  after ``rst_n`` rises, and with the block enabled the input takes beats again within eight ``clk`` edges of the
  release.

  The control domain keeps running. AWREADY, WREADY and ARREADY take the core reset through their own synchronizer.
  They fall on the third ``ctrl_clk`` edge after ``rst_n`` falls and can rise again on the fifth ``ctrl_clk`` edge
  after it rises. BVALID and RVALID are not affected by a core reset, so a write or read already accepted still
  completes, and its response stays asserted until its handshake.

Control reset
  ``ctrl_rst_n`` returns every register, the applied bank and the counters to their defaults (the block is disabled
  by default) on the third ``ctrl_clk`` edge after it falls. A profile that starts up to that edge uses the bank from
  before, and one that starts after it uses the default bank. AWREADY, WREADY, ARREADY, BVALID, RVALID and ``irq``
  are low from the same edge. RDATA is masked by RVALID, so it is low whenever no read data is owed. A write or read
  whose response has not been taken by that edge gets none. The readies can rise again on the fifth ``ctrl_clk`` edge
  after ``ctrl_rst_n`` rises.

  The core keeps running. It finishes the profile it is in with its shadow copy and then, being disabled, takes no
  further column once the cleared enable has reached ``cand_ready`` (see Profile start and the block enable).

Minimum length
  Each reset must be held low for at least 8 ``clk`` cycles (4 ``ctrl_clk`` cycles). That covers the synchronizers,
  the resampling flops and the crossing of the core reset into the control domain. Every register that a reset
  clears has taken it by the fourth edge of its own clock after the fall, which is within 4 ``ctrl_clk`` cycles.

Both modes use the same logic.

========= ======================== ================= =========== ==========
Mode      Clocks                   ``test_mode``     ``scan_en`` Use
========= ======================== ================= =========== ==========
func      12.0 ns and 24.0 ns      0                 0           normal use
shift     both 40.0 ns, in phase   1                 1           scan shift
========= ======================== ================= =========== ==========

All flops are scan flops, in eight chains inserted after synthesis: seven in the core domain and one in the control
domain. No chain crosses a domain or ends on a synchronizer's first stage. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind ``irr_clock_gate`` and are enabled by ``scan_en`` during shift.

Floorplan
=========

The design synthesizes to 44,537 cells at R = 1, against the plan's estimate of about 36,000. The excess comes from
the delay-oriented mapping that the trellis loop needs, which builds its adders from small gates. R = 1 is the radius
that comes nearest the estimate (52,725 cells at R = 2), and the planned size is taken as the measured count.

The outline is a rectangle with a width to height ratio of 3:2, at 46% starting utilization. We take utilization as
OpenROAD's ``initialize_floorplan -utilization`` defines it: the area of every instance of the synthesized,
scan-mapped netlist, standard cells and SRAMs, over the core area. The SRAMs take 1.992 mm2 (seven 1024x8 macros of
455.3 x 446.5 um and two 512x32 macros of 683.1 x 416.5 um), and the scan-mapped netlist at R = 1 has 0.283 mm2 of
standard cells. So the core is (1.992 + 0.283) / 0.46 = 4.95 mm2, which at 3:2 is 2,725.5 x 1,817.0 um, and the die
with its 4 um margin is 2,733.8 x 1,827.8 um (5.00 mm2). ``flow/floorplan.tcl`` replaces the flops by their scan
twins and computes the outline from that area at every run.

The data flows west to east through a logic band in the middle of the core. The candidate pins are on the west edge
and the point pins on the east edge. The five row SRAMs ``u_row_sram_0`` to ``u_row_sram_4`` stand along the north
edge, about 90 um apart. Along the south edge stand, from west to east, ``u_hist_sram_0``, ``u_surv_sram``, a gap for
the AXI, interrupt, test, clock and reset pins, ``u_row_sram_5`` and ``u_hist_sram_1``, so the clock pin sits in the
middle of the edge. Each side of the gap takes at least 20 + 683.1 + 60 + 455.3 = 1,218.4 um, and the gap takes what
the outline leaves, 287 um at R = 1. The south pins need well under 100 um of edge.

Every macro keeps a halo of 20 um. Channels between macros are at least 60 um and carry soft placement blockages, so
routing and not logic fills their mouths. The north macros are placed unrotated (R0) and the south macros mirrored
about the x axis (MX), so that port 0, whose pins are on the macro's lower edge, faces the band. The other port's
pins, on the far edge, are reached through a strip of at least 40 um along the core edge (46.8 um north, 45.7 um
south) and the channels. The band between the rows is 837 um high.

Each SRAM's read data is captured by flops inside its wrapper, placed at the edge of the band in front of the read
pins, because the data leaves the macro after the falling edge and has half a cycle.

Signals route on met1 to met4 and nothing routes over a macro. The grid uses met1 followpins, met4 straps that stop at
the macro halos, and met5 straps that run over the macros and connect to their met4 supply pins. The block's supply
pins are its met5 straps.

Clocking
========

``clk`` enters at the middle of the south edge. The farthest flop is about 1.4 mm across and 1.3 mm up, and the
farthest SRAM clock pin (port 1 of a north corner macro, on its far edge) about 1.35 mm across and 1.78 mm up. The
tree is budgeted by stage at the slow corner: 0.15 ns for the port driver (clkbuf_8), 1.7 ns for a clkbuf_16 trunk
with repeaters every 1.2 to 1.5 mm, 0.5 ns for the tap level and 0.6 ns for the clock gate level, 3.0 ns in all
against the specification's 3.5 ns, and skew under 0.4 ns against 0.6 ns. Each far SRAM clock pin has a branch of its
own. The control tree is short and is delayed to match the core tree, since the paths between the two domains are
timed as synchronous paths. Both clock pins of every 1024x8 SRAM are on ``clk``. The unused port of each history SRAM
has its clock pin tied low.

Insertion delay and skew are measured by ``scripts/clock_report.tcl`` from the clock port to every register and SRAM
clock pin, at each corner and mode.

Power
=====

The static IR drop is held to 3% of 1.80 V (54 mV) on each rail at the typical corner, with 4 mW added for each SRAM
on top of its Liberty power. The nine SRAMs then count for about 60 mW, and the logic is estimated at 30 to 50 mW.
