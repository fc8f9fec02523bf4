==========================================
v1: the release bars on runs r6 and e2
==========================================

``signoff run --release`` judges a level against the release bars, where an item on the pending list fails as
well. Each level was run once, with the command of ``make release``, in r6's clone on the databases that the
README's tables come from: A's final database of run r6 (commit 75b4861) and the B database of run e2. Four
threads each; 37 minutes for A, 41 for B, which ran beside B's sign-off. The lock check was not
applicable in the clone, which has no locked limits beside it; ``signoff lock`` in the working checkout gave
``LOCK PASS`` (0 of 1 locked files missing or changed).

Level camaqua_irr (A, run r6)
=============================

::

    signoff run signoff/camaqua_irr.toml --release -D flow=build/flow -j 4 --out build/release/camaqua_irr
    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_registers/_3040_/Y 126.3 fF (at most 93.39) ...
            fail slew/func/ss_100C_1v60: 30 pins over; worst u_registers/_3040_/Y 1.992 ns (at most 1.486) ...
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.59067 ns (at most 0.5) ...; 5 of 774 port registers over
    SIGNOFF FAIL camaqua_irr (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults

The same two checks as r6's sign-off, now failed rather than open. A is not released.

Level camaqua_irr_b (B, run e2)
===============================

::

    signoff run signoff/camaqua_irr_b.toml --release -D flow=build/flow_b -j 4 --out build/release/camaqua_irr_b
    FAIL  electrical   15 of 20 items passed
            fail pending/capacitance/*/*: nothing fails under the pending row camaqua_irr_b:electrical:capacitance/*/*
            fail slew/func/ss_100C_1v60: 12 pins over; worst clock_quarter_0/A 1.563 ns (at most 1) ...
            fail slew/func/tt_025C_1v80: 10 pins over; worst clock_quarter_0/A 1.057 ns (at most 1) ...
    FAIL  slack        45 of 46 items passed
            fail pending/setup/*/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    FAIL  clocks       15 of 17 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.58793 ns (at most 0.5) ...; 5 of 774 port registers over
            fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row ...: remove the row
    FAIL  gatesim      18 of 20 items passed
            fail final/test=stalls: fails from seed1: BENCH FAIL stalls: cand_ready is high while the core is in
            reset (cycle 1, 15000)
            fail final/test=axi: fails from seed1: BENCH FAIL axi: cand_ready is high while the core is in reset
            (cycle 1, 15000)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for camaqua_irr_b: run once with --record, and commit it
    SIGNOFF FAIL camaqua_irr_b (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical, record;
    not applicable: lock, rebuilt, levels, faults

The B pending rows were still those of trial e1 (R = 2); three of them no longer match a miss and fail as stale,
and have since been replaced by e2's. ``runs/signoff.csv`` had no B rows yet: B's sign-off with ``--record``, which
writes them, ran at the same time (40 minutes for this run). Equivalence, frozen, DRC, LVS, antennas and routing
pass.

The gate simulation failed at cycle 1, before the bench had asserted ``rst_n``: the bench's port monitor expected
``cand_ready`` low from the first cycle, but from random flop values (Verilator's seed 1) the B netlist powered up
with it high; A's netlist had happened to power up low with the same seed. No requirement sets the outputs before
the first reset. The bench now checks from the first core reset on (commit 551e18c), and ``signoff run
signoff/camaqua_irr_b.toml --only gatesim,bench`` on e2's database then passed (gatesim 20 of 20, bench 14 of 14).
The release runs above used the earlier bench.

Release 1.0 is therefore not made: neither level passes, and the README says what is open for each.
