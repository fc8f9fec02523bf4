=========================
camaqua-irr integration
=========================

camaqua-irr is one hard block on the profiler chip. It sits between the peak detector, which abuts its west edge,
and the profile formatter, which lies across the die from its east edge. Its register file and interrupt face south.
The block is delivered in two steppings, A and B, which share the outline, the pins, the abstract and the clock
tree, so the top can take either one without a change of floorplan. The ports themselves are given in the Interface
document.

Figures measured on a layout are kept in the tables headed with their run. They are those of release 1.2, run r21:
A laid out from an empty build folder on the RTL of 4f4978b, and B, the ECO on that A database, both signed off by
one ``make signoff`` at ad7e571. Every other number is the specification's.

Clocks
======

``clk`` and ``ctrl_clk`` enter at the middle of the south edge. The chip's clock generator divides ``ctrl_clk`` from
``clk``, and the block's constraints take its rising edges as falling on every other rising edge of ``clk`` at the
ports, with no offset. The paths between the two domains are timed inside the block as ordinary synchronous paths,
and the Liberty models do not contain them, so the top must deliver the two clocks in phase at the ports.

============ ========================== ============================================ ==========================
Port         Functional mode            Shift mode                                   Driver assumed
============ ========================== ============================================ ==========================
``clk``      12.0 ns                    40.0 ns                                      sky130_fd_sc_hd__clkbuf_8
``ctrl_clk`` 24.0 ns, ``clk`` / 2       40.0 ns, the same tester clock as ``clk``    sky130_fd_sc_hd__clkbuf_8
============ ========================== ============================================ ==========================

The port budgets below count from the mean clock arrival at the block's registers, not from the clock port. The
peak detector's and the formatter's registers are therefore balanced against the mean arrival at each corner. The
registers on port paths must lie within 0.5 ns of that mean, and the latest arrival at any register or SRAM clock
pin within 3.5 ns of the port, with a skew of at most 0.6 ns.

Clock arrival, run r21
----------------------

The latest arrival and the skew come from ``scripts/clock_report.tcl`` with the views' extracted SPEF files, and
the mean arrival at the port registers from the sign-off run; both modes give the same figures. Values are in ns.

======== ============= =========== =========== ================ ================
Corner   ``clk`` mean  ``clk``     ``clk``     ``ctrl_clk``     ``ctrl_clk``
         arrival       latest      skew        latest           skew
======== ============= =========== =========== ================ ================
ss       2.864         3.281       0.567       3.256            0.409
tt       1.584         1.825       0.322       1.800            0.220
ff       1.037         1.191       0.209       1.193            0.141
======== ============= =========== =========== ================ ================

Every port register lies within 0.28 ns of the mean at ss (0.5 ns allowed). The final stage balanced the clock on the
routed database: five late steps on the trunk cells above the latest pins took the latest arrival at ss from 3.427 to
3.264 ns, then branch buffers and leaves above the earliest pins became clock delay buffers, which took the skew from
0.953 to 0.547 ns (both at the repair stage's extraction, 48 cells in all).

Ports
=====

Input and output delays are the time that the outside takes, as a share of the period of the clock behind the port.
Every minimum delay is 0 ns.

=========================== ====== ============= ===================== ====================== =======
Interface                   Edge   Clock         Input delay           Output delay           Load
=========================== ====== ============= ===================== ====================== =======
candidate stream            west   ``clk``       4.2 ns (35%)          4.2 ns (35%)           10 fF
accepted points             east   ``clk``       6.0 ns (50%)          6.0 ns (50%)           30 fF
AXI4-Lite and ``irq``       south  ``ctrl_clk``  11.0 ns (46%)         11.0 ns (46%)          20 fF
``scan_in``, ``scan_out``   south  by chain      30%                   30%                    20 fF
every timed port in shift   all    40.0 ns       12.0 ns (30%)         12.0 ns (30%)          20 fF
=========================== ====== ============= ===================== ====================== =======

Chains 0 to 6 are on ``clk`` (3.6 ns in the functional mode) and chain 7 on ``ctrl_clk`` (7.2 ns). ``rst_n`` and
``ctrl_rst_n`` are not timed to a clock. They are bounded at 6.0 ns from the port in the functional mode and 12.0 ns
in shift, and have no hold check. ``test_mode`` and ``scan_en`` are static in each mode. The clock ports are driven
by sky130_fd_sc_hd__clkbuf_8 and every other input by sky130_fd_sc_hd__buf_2. The top's drivers must be no weaker.

Signal pins are on met2 along the south edge and on met3 along the west and east edges. The candidate pins lie
within the logic band between the two SRAM rows, and the clock and reset pins within 10 um of the middle of the south
pin gap.

Outline and pins, run r21
-------------------------

Coordinates are pin centres in um from the lower left corner of the outline, from the abstract LEF. The edge ranges
are the same from run to run, but the pin placer sets the order and places of the pins inside them from each run's
global placement, which is not the same from run to run (runs r10 and r11 of the same netlist and flow placed
differently): r21's point pins lie at y 870.7 to 961.9, those of run r16 (release 1.1) at y 858.5 to 940.1. So the
delivered abstract is the delivered run's, and A and B share it.

====================================================== ====== ===== ==================================
Item                                                   Edge   Layer Figure
====================================================== ====== ===== ==================================
die                                                                 2,733.78 x 1,827.84 um (5.00 mm2)
core                                                                2,725.50 x 1,816.96 um (4.95 mm2)
``cand_valid``, ``cand_ready``, ``cand_data`` (114)    west   met3  y 853.1 to 1,312.7
``point_valid``, ``point_ready``, ``point_data`` (34)  east   met3  y 870.7 to 961.9
``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``       south  met2  x 1,357.2 to 1,376.5
AXI4-Lite, ``irq``, test and scan ports (125)          south  met2  x 1,244.1 to 1,490.6
====================================================== ====== ===== ==================================

The outline is the one that the 46% starting utilization of the scan-mapped netlist gives at R = 1. The floorplan recomputes it from the
synthesized area at every run, so the delivered outline is the delivered run's. The specification bounds the die at
5,027,000 um2.

Power
=====

The block has one supply, VDD at 1.80 V, and one ground, VSS. Its supply pins are the met5 straps of its grid, 1.6 um
wide, running east to west across the core with VDD and VSS alternating at a 13.6 um offset (27.2 um pitch for each
net). They end 4.14 um inside the west and east edges. Below them the grid has met4 straps (1.6 um, 27.14 um pitch)
that stop at the SRAM halos and met1 rails along the cell rows. The met5 straps run on over the SRAMs and drop onto
their met4 supply pins. met5 is the kit's top layer, so nothing of the top can cross the block. The top connects VDD
and VSS to the straps, either by its own met5 straps on the same tracks or at their west and east ends.

The block's static IR drop is measured from its met5 pins as ideal sources and is held to 3% of 1.80 V per rail at
the typical corner, with 4 mW added for each SRAM. The top's drop to the pins adds to it, and the two shares must fit
the chip's own budget.

Power and drop, run r21
-----------------------

=================================== =========================================
Figure                              Run r21
=================================== =========================================
power on the testbench workload     110.1 mW at tt, of which SRAMs 62.7 mW
static IR drop                      0.0355% per rail at tt
VDD and VSS straps on met5          68 and 67
=================================== =========================================

Resets and modes
================

Each reset is asserted asynchronously and released synchronously inside the block, by a two-flop synchronizer on its
own clock. Both clocks must run while a reset is asserted, because every register, the port handshake flops
included, takes the synchronized reset on the third edge of its clock after the reset port falls. A port can still
complete a handshake on the edges up to that one. A reset of one domain alone is allowed, and its effect is given in
the Specification.

================ ====================================================================================================
Input            Requirement
================ ====================================================================================================
``rst_n``        core reset, active low, held for at least 8 ``clk`` cycles
``ctrl_rst_n``   control reset, active low, held for at least 4 ``ctrl_clk`` cycles (8 ``clk`` cycles)
``test_mode``    0 in normal use. 1 only in shift, where it bypasses both reset synchronizers
``scan_en``      0 in normal use. 1 in shift, which also enables every clock gate
================ ====================================================================================================

In shift, one tester clock drives both clock ports in phase at 40.0 ns, ``test_mode`` and ``scan_en`` are 1, and the
tester holds both resets inactive. The block has eight scan chains, which never cross a domain. Capture with
``test_mode`` = 1 and ``scan_en`` = 0 is not a constrained mode of the block, so the block's timing does not cover
it.

=========== =================================== ============== ====================
Chain       Ports                               Clock          Length, r21
=========== =================================== ============== ====================
0 to 6      ``scan_in[6:0]``, ``scan_out[6:0]`` ``clk``        418 or 419 flops
7           ``scan_in[7]``, ``scan_out[7]``     ``ctrl_clk``   506 flops
=========== =================================== ============== ====================

The chain lengths come from the scan flush of ``scripts/scan_shift.sh`` on the final netlist.

SRAM timing
===========

The nine SRAMs (seven sky130_sram_1kbyte_1rw1r_8x1024_8 and two sky130_sram_2kbyte_1rw1r_32x512_8) have a Liberty
view at the typical corner only. At ss and ff the block is timed with that view and a 10% derate on the SRAM cells,
twice the 5% on every other cell and net. Every figure at ss and ff that rests on an SRAM arc is therefore an
estimate: the read data into the capture registers, the address, data and mask paths into the macros, the slack of
the block where those paths are the worst, and the block's Liberty views at ss and ff, which are written from the
same constraints. The SRAM power in the table above rests on the typical view as well. The slack of the SRAM paths of
the delivered run is read from the sign-off timing reports of that run.

A and B steppings
=================

The B stepping is a hold and transition ECO on the routed A database. Macros, pins, grid and clock tree are frozen,
and at most 4% of the standard-cell instances are added, resized or moved, none by more than 10 um. The outline, the
abstract LEF, the pins and the clocks of A and B are therefore the same, and only cell sizes and buffers differ. Both
must still meet the setup, clock and hold-buffer targets of A.

============================== ============================ ==============================
Item                           A                            B
============================== ============================ ==============================
hold uncertainty, ss and ff    40 ps                        60 ps, in both modes
data-net transition limit      1.5 ns                       1.0 ns
setup uncertainty              3% of the period             3% of the period
outline, pins, abstract LEF    as A                         as A
clock tree, grid, macros       as A                         frozen from A
netlist, GDS, SPEF, Liberty    A's                          B's own
sign-off configuration         ``camaqua_irr``              ``camaqua_irr_b``
============================== ============================ ==============================

The Liberty models carry no clock uncertainty and no transition limit. Written from one database, A's and B's
constraints give the same model apart from its name, so B's Liberty differs from A's only through B's cells. The hold
uncertainty at the ports is the one that the top's constraints set.

B, run r21c
-----------

B is the ECO on run r21's A database, made in the same ``make signoff`` as A's sign-off (run r21c), so its tree is
A's. The clock arrival comes from ``scripts/clock_report.tcl`` with B's own extracted SPEF files (both modes give the
same figures), the means from its sign-off run. Values are in ns.

======== ============= =========== =========== ================ ================
Corner   ``clk`` mean  ``clk``     ``clk``     ``ctrl_clk``     ``ctrl_clk``
         arrival       latest      skew        latest           skew
======== ============= =========== =========== ================ ================
ss       2.864         3.275       0.565       3.263            0.405
tt       1.585         1.826       0.328       1.807            0.219
ff       1.037         1.191       0.212       1.196            0.140
======== ============= =========== =========== ================ ================

B's power on the workload is 110.2 mW and its IR drop 0.0355% per rail. The ECO added 327 cells (repair buffers and
antenna diodes), resized 678 and moved 289, 1.96% of A's 51,317 standard cells, none by more than 9.660 um. Pins,
outline, clock tree, logic and the grid are unchanged (sign-off's frozen check and the ECO's own checks), and B's
abstract LEF equals A's byte for byte (compared on r21's two views). Every data
net meets 1.0 ns at every corner (worst 0.351 ns at ss).

Views
=====

``make views`` writes A's views into ``build/views/camaqua_irr`` and ``make views-b`` writes B's into
``build/views/camaqua_irr_b``. File names begin with the level, and both contain the cell ``camaqua_irr``.

================================== ==============================================================================
View                               Contents
================================== ==============================================================================
``LEVEL.odb``                      the routed OpenROAD database
``LEVEL.gds``                      the layout, with the SRAMs
``LEVEL.v``                        the gate netlist
``LEVEL.lef``                      abstract with the signal pins, the met5 supply straps and obstructions on
                                   every layer
``LEVEL_CORNER.spef``              parasitics extracted with OpenRCX's maximum (ss), nominal (tt) and minimum (ff)
                                   rules
``LEVEL_CORNER.lib``               timing model of the functional mode, without the SDC's port drivers
``LEVEL_MODE.sdc``                 constraints of each mode (func, shift)
``signoff/``                       the level's sign-off configuration and the specification's limits it includes
================================== ==============================================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The SDC files take the mean clock arrival from the
sign-off command's ``at_mean_arrival``, so they read in a session where that command is installed.
