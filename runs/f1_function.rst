=========================
f1: function checks
=========================

``signoff run signoff/camaqua_irr.toml --only lock,design,bench,coverage,mutants`` on the RTL at ``NEIGHBOR_RADIUS``
= 2, with the nine bench runs listed in ``tb/README.rst``::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_profile_cycles=1048 bench_first_point_cycles=13

The workload run takes exactly 1,048 cycles per profile with 24 idle cycles, so no input cycle is lost, and the first
point of each profile leaves 13 cycles after its last column, against the specification's 19.

Mutants
=======

The first mutation run left four survivors of the fixed draw:

============ =========================================================== =====================================
Survivor     Mutant                                                      Outcome
============ =========================================================== =====================================
14           ``irr_neighbor_scorer.sv:22``, bit 5 of the row difference  caught after the config case gained
             stuck at 0                                                  near-tie profiles of close candidates
                                                                         with full-resolution rows
17           ``irr_band_scorer.sv:65``, bit 17 of the band's lower edge  caught after the config case gained
             stuck at 0                                                  bands whose lower edge runs through
                                                                         2^17
9            ``irr_sram_512x32.sv:35``, read enable of ``u_hist_sram_1``  survives, see below
             stuck at 1
102          ``irr_trellis.sv:172``, reset value of ``decision_valid``   survives, see below
             inverted
============ =========================================================== =====================================

With the better vectors the draw gives 29 of 30 over all modules and 19 of 20 in control logic. The two survivors
change no output, by the following arguments. Neither is a proof, and the sign-off command did not set either aside.

* Survivor 9 makes the capture register of history SRAM 1 load in cycles without a read. Only ``irr_history`` reads
  it, and only in the cycle two cycles after its own read, where both versions agree. A probe on all eight vector,
  stall and reset runs saw the data used 500 to 23,423 times per run, always in its capture cycle.
* Survivor 102 gives one ``decision_valid`` pulse as the core leaves reset. It writes one survivor word at an old
  address. The traceback is idle after a reset, and the first profile after it writes all 1,024 survivor addresses
  before its traceback reads any of them.

Coverage leaves three items unreached, within the 90% bars: the ``test_mode`` branch of ``irr_reset_sync`` (the bench
holds ``test_mode`` at 0), the saturation of the neighbor sum, and ``final_state_held`` in ``irr_traceback``.

Synthesized netlist
===================

``signoff run signoff/camaqua_irr.toml --only gatesim,size,structure,crossings`` on the synthesized netlist
(``1_2_yosys.v``, before scan)::

    PASS  size         2 of 2 items passed
    ERROR gatesim      9 of 10 items passed
            error final/build: files.odb: there is no file .../6_final.odb
    figures: synth_cells=52725

Every bench run passes on the synthesized netlist from three random starts and from all ones. The final netlist,
``structure`` and ``crossings`` need the routed database, which does not exist yet, so those items failed to run.

CI
==

``bash .ci/run`` on a clean clone, with ``CI=true`` and an empty home folder, ended with ``5 passed, 0 failed``:
model 2 s, vectors 29 s, function checks 135 s (coverage was added afterwards, about 45 s more), flow through global
placement with the floorplan check and its planted faults 738 s, early sign-off 174 s.

After scan insertion the same CI run failed its early sign-off, because the stitched chains now connect the scan
ports and the locked limits give them no functional-mode budget::

    FAIL  sdc          21 of 23 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns
    4 passed, 1 failed

The sign-off configuration now gives the scan ports in the functional mode the same 30% of their clock's period that
the SDC gives them (3.6 ns on ``clk``, 7.2 ns on ``ctrl_clk`` for chain 7). The early run then passed ``sdc`` with 23
of 23 items.

The full CI run on a clean clone with that configuration (commit 7557d4c) ended with ``5 passed, 0 failed``.
