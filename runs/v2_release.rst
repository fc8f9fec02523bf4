==============================================
v2: the release bars on trial q1 and run e8a
==============================================

``signoff run --release`` judges a level against the release bars, where an item on the pending list fails as well.
Each level was run once, with the command of ``make release``, in q1's clone (ad6d6a0 with the working-tree files that
records q1 and e8 give) on the databases that the README's tables come from: A's final database of trial q1 (r10's
routed database, repaired and finished at 42fbfca) and the B database of run e8 with trial e8a's routed check. Four
threads each. The lock check is not applicable in the clone, which has no locked limits beside it; ``signoff lock``
in the working checkout gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

Level camaqua_irr (A, trial q1)
===============================

07:34 to 08:10 UTC, beside r12's sign-off and B ECO and trial e8a::

    signoff run signoff/camaqua_irr.toml --release -D flow=build/flow -j 4 --out build/release/camaqua_irr
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    SIGNOFF PASS camaqua_irr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, the record check among them (q1's figures in ``runs/signoff.csv``).

Level camaqua_irr_b (B, run e8 with trial e8a)
==============================================

08:35 to 09:18 UTC, beside e8a's B sign-off and r12's B ECO::

    signoff run signoff/camaqua_irr_b.toml --release -D flow=build/flow_b8a -j 4 --out build/release/camaqua_irr_b
    PASS  electrical
    PASS  frozen
    PASS  equiv
    PASS  lvs
    PASS  drc
    PASS  record
    SIGNOFF PASS camaqua_irr_b: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check passed; the record check compared with the B figures that e8's sign-off had written with ``--record``
in the clone (within 2%). Both levels pass the release bars, and release 1.0 is the commit that carries this
record.
