================================================
e5: the B ECO without pin_access, on r7a (trial)
================================================

Trial e4 stopped in the B ECO's first antenna round with DRT-0352 (input route guides are congested). The ECO's
incremental global route had finished with congestion (GRT-0115), which ``global_route -end_incremental
-allow_congestion`` accepts, while ``repair_antennas`` routes its diode nets again without that option. Trial e5 is
e4 (no ``pin_access`` ahead of the incremental global route, the ECO's extraction in an OpenROAD session of its own)
with ``repair_antennas -ratio_margin 30 -allow_congestion`` in the antenna rounds. It ran as ``make eco-final`` in run
r7a's clone, on r7a's signed-off A database, at four threads beside runs r8 and r10, and then ``LEVELS=b make
signoff`` took B's steps on it. None of this is committed.

The ECO
=======

The ECO ran from 13:43 to 15:23 (1 h 40 min; e3 took 2 h 6 min at six threads). The first detailed route started
from 12,792 violations and ended with none, and two antenna rounds (16 nets and 73 diodes, then 1 net and 20
diodes) left no antenna violation::

    Before ECO: 703 slew and 0 capacitance violations
    After repair: 10 slew and 0 capacitance violations
    ECO cells added, resized or moved: 743
    Rerouted nets: 2126
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO ANT-0002] Found 16 net violations.
    [INFO GRT-0015] Inserted 73 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 20 diodes.
    [INFO ANT-0002] Found 0 net violations.

B's checks
==========

Own scripts (``LEVELS=b make signoff``, 9 passed): 1.57% of the standard cells touched (836 of 53,092: 184 added,
652 resized, 285 moved), largest move 10.000 um, power grid unchanged (187,450 shapes), planted faults caught,
views written, scan flush of all 8 chains, four-state reset, clk insertion 3.275 ns and skew 0.578 ns at ss on r7a's
balanced tree (e3, on r7's tree: 0.742 ns), hold buffers 0.71%.

Sign-off: ``SIGNOFF FAIL camaqua_irr_b``, 26 checks passed, among them DRC, LVS, antennas, frozen, equivalence,
gatesim, routing and power, with hold +0.021 ns at ff and core setup +0.148 ns at ss. It failed on slack, electrical
and clocks::

    setup/func/ss_100C_1v60         0.14763 ns (core paths)
    output_setup/func/ss_100C_1v60  -0.047785 ns, u_egress/read_pointer[0]$_SDFFE_PP0P_/Q to point_data[1]
    slew/func/ss_100C_1v60          207 pins over; worst u_registers/_2591_/A2 3.171 ns (at most 1)
    capacitance/func/ss_100C_1v60   11 pins over; worst u_registers/place5939/X 405.3 fF (at most 198.7)

The clocks failure is the stale port-skew pending row that the clone's older pending list still held (main had
removed it). The slews and capacitances are new. The worst net, ``u_registers/net5930`` (12 pins in a 66 x 106 um
box), has 319 um of wire in r7a and 1,961 um in e5 (706 um of met1 and 769 um of met2): the congested incremental
global route sent rerouted nets round detours, and the first detailed route followed them.

Finding
=======

Without ``pin_access`` the ECO is faster and its layout is clean, but the congested global route of its rerouted
nets breaks B's transition limit on 207 pins and the output budget of ``point_data[1]``. Not taken: main keeps e3's
ECO with ``pin_access``. A faster ECO needs an incremental global route without congestion first, for example
the flow's layer adjustments and congestion iterations for the rerouted nets, or fewer nets rerouted.
