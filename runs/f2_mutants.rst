=========================
f2: mutant survivors
=========================

With ``NEIGHBOR_RADIUS`` = 1 and the regenerated vectors, the bench passed and the mutation check left the two
survivors that f1 had only argued away::

    PASS  mutants      2 of 2 items passed, 124 s
            note: survivor 9 (all): rtl/irr_sram_512x32.sv:35: u_hist_sram_1.enable stuck at 1 in
                  'enable & !write_enable', in the logic of u_hist_sram_1.read_pending
            note: survivor 102 (control): rtl/irr_trellis.sv:172: bit 0 of a constant inverted in
                  'if (reset) begin', in the logic of u_trellis.decision_valid

Neither changes a point. Survivor 102 holds ``decision_valid`` high through a core reset, so the survivor SRAM
takes one stray write of a stale word just after the release. The first profile after the reset writes that address
again before its traceback reads it. Survivor 9 reloads the capture register of history SRAM 1 in every cycle
without a write, and leaves the macro's pins as they were.

New checks
==========

The specification now gives the access schedule of all nine SRAMs (Memories and interlocks, Access schedule). The
models report every access they sample to the package ``irr_sram_trace``, and a monitor in the bench holds every
access to that schedule, counted from the last core reset:

* the address of each row and survivor write, in column order and the profile's address order;
* the address of each traceback read, and that its column has been written and not yet replaced by the next
  profile (the interlock rule);
* the word and byte mask of each history write, words 0 to 511 in order for a history read, a buffer read only
  when fully written since the reset and never written while it is read;
* no SRAM access from the fourth ``clk`` edge after ``rst_n`` falls until the first start beat is taken.

A new run, ``+test=reset_phases``, resets the core early and late in a profile's input, three cycles after its
last column, at its first point, in mid-traceback, at its last point, in the idle gap, and at column 6 of the next
profile while the traceback still runs. A profile offered in the first cycle after each reset must come out whole.
It was added to the bench's plusargs in ``design.json``. All ten runs check 2,705,259 SRAM accesses and
still take about 7 s together.

Each check was seen to fail on deliberately broken copies of the RTL, models and monitor, built outside the
repository:

================================================== ========================================================
Fault                                              First failure
================================================== ========================================================
survivor 102 (``decision_valid`` resets to 1)      ``u_surv_sram ... written at address 1023 on edge 15, 14
                                                   edges after a core reset asserted``, in all ten runs
survivor 102 with the quiet-window check off       ``u_surv_sram: write 1 after the core reset at address
                                                   0, expected 1``
survivor read of column 1023                       ``u_surv_sram: read 0 ... at address 1023, expected 1022``
survivor writes 20 cycles late                     ``column 1022 of profile 0 read ... before it was written``
interlock ignores the traceback count              ``u_row_sram_0: column 1006 of profile 8 read ... after
                                                   profile 9 wrote it`` (stalls run)
history byte mask inverted                         ``u_hist_sram_0: write 0 ... mask 0011, expected ... 1100``
history buffer of the traceback swapped            ``u_hist_sram_0: read 0 ... at word 506, expected 0``
history read with history off                      ``word 0 read with 0 columns of the buffer written``
history words read in swapped pairs                ``read 0 ... at word 1, expected 0``
a model reports one write twice                    ``more than one access of a port on one edge``
a model does not report                            ``2 SRAM models report their accesses, 9 expected``
monitor quiet from the third edge, design intact   ``u_row_sram_0 read at address 425 on edge 2528, 3 edges
                                                   after a core reset asserted``
================================================== ========================================================

The last row shows that the fourth edge is the earliest bound that the design meets. A first version of the
monitor read stale counts and checked nothing, and its own guard failed every run with ``profiles ran, but no SRAM
access was checked against the schedule``.

Results
=======

``signoff run signoff/camaqua_irr.toml --only lock,design,bench,coverage`` and then ``--only mutants``::

    PASS  bench        14 of 14 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 138 s
            note: survivor 9 (all): rtl/irr_sram_512x32.sv:35: u_hist_sram_1.enable stuck at 1 in
                  'enable & !write_enable', in the logic of u_hist_sram_1.read_pending

============ ================== ==================
Draw         Before             After
============ ================== ==================
all          29 of 30 (96.7%)   29 of 30 (96.7%)
control      19 of 20 (95%)     20 of 20 (100%)
============ ================== ==================

Survivor 102 is caught in the ``axi`` run, and fails every other run too. Coverage stays
at 628 of 628 lines and 220 of 223 branches. The Icarus four-state simulation still compiles and passes with the
new models. Gate simulation was not run here.

Survivor 9
==========

Survivor 9 stays, because no test can see it at the ports or at the macro models. Its only effect is the content
of the capture register between reads, and the macro's pins do not change. ``irr_history`` reads word w+2 when it
scores column 2w+1 and needs it at column 2w+3 at the earliest, two cycles later, when the capture register has
just loaded it. Every later use takes the word from its own slot registers. The one valid score that reads the
capture register outside its load cycle is column 1023, and that only for the slope, which is invalid at the last
column. A probe in a copy of ``irr_history`` confirmed this over all ten runs: the register was used 505 to 23,515
times per run in its load cycle and otherwise only at column 1023. The reload of that register is therefore
redundant for every consumer, and the mutant remains a survivor within the bars.

Survivor 92
===========

The mutants check later reported a second survivor, in the control draw::

    PASS  mutants      2 of 2 items passed, 211 s
            note: survivor 92 (control): rtl/irr_egress.sv:55: '!reset' stuck at 1 in
                  '!reset & (count_next != 5'd0)', in the logic of u_egress.point_valid

The mutant lets ``point_valid`` follow ``count_next != 0`` while the synchronous ``reset`` is high. The term can only
matter on an edge where ``reset`` is high and ``core_reset_async_n`` is already high, because the asynchronous clear
holds ``point_valid`` low otherwise. In func mode these are the two edges after the synchronizer releases, and with
``test_mode`` = 1 the two edges after ``rst_n`` rises. By then ``reset`` has been high on an earlier edge, which
cleared the FIFO count and the traceback's ``data_valid`` (the push), and ``point_valid`` has been low since the
assertion, so nothing pops. ``count_next`` is therefore 0 on both edges and the mutated term never changes
``point_valid``. In func mode this holds for any ``rst_n`` pulse that spans a rising ``clk`` edge. With
``test_mode`` = 1 the window opens as soon as ``rst_n`` rises, and the pulse must span three rising edges. The
specification's minimum of 8 cycles covers both. The state before the first reset, which no requirement sets, is the
only other place where the window opens.

No bench run had reset the core with more than one point in the output FIFO, so ``reset_phases`` gained a ninth
phase. The core is reset in traceback with ``point_ready`` held low from the first point until after the release, so
the FIFO is full when the reset asserts, and the next profile must still come out whole. On a copy of the RTL in which
the FIFO count keeps its top bit through a reset, the ten runs of the old bench pass and the new phase fails with
``point 4bef3010 (seq 1 column 1007 state 2 row 3010) arrived with none expected``. Survivor 92 passes the new phase,
as the reasoning above predicts.

A probe in a copy of ``irr_egress`` under ``build/`` (not committed) counted every edge with ``reset`` and
``core_reset_async_n`` both high after the first reset, and on those edges any nonzero count, push or pop. It also
recorded the FIFO count and ``point_ready`` at each assertion of ``core_reset_async_n``. We built it with the bench
check's Verilator options and ran the ten runs of ``design.json`` at 12 ns with the new bench, then again with a copy
of the bench that sets ``test_mode`` = 1. A further copy set the length of the ninth phase's reset by a plusarg.

=================================================================== ============ ============================
Runs                                                                Window edges Edges with a nonzero count,
                                                                                 push or pop
=================================================================== ============ ============================
ten runs, func, 8-cycle resets                                      146          0
ten runs, ``test_mode`` = 1, 8-cycle resets                         146          0
``reset_phases``, func, ninth reset 1, 2 or 3 cycles                20 each      0
``reset_phases``, ``test_mode`` = 1, ninth reset 3 cycles           20           0
``reset_phases``, ``test_mode`` = 1, ninth reset 2 cycles           20           1
=================================================================== ============ ============================

In the ten runs the FIFO held points at 9 assertions, and at the ninth phase's it held 16 with ``point_ready`` low.

Only the 2-cycle reset in ``test_mode``, which is shorter than the specification allows, gives the mutant a nonzero
``count_next``. A 1-cycle reset in ``test_mode`` fails the bench at the ninth phase, with ``cand_ready is high while
the core is in reset``, before its window opens. Every other run in the table ends with ``BENCH PASS``. The
survivor is therefore not observable under any stimulus that the specification allows, and it remains within the
bars. The bench still holds ``test_mode`` at 0, and resets shorter than 8 cycles are not run.

``signoff run signoff/camaqua_irr.toml --only bench,coverage,mutants`` with the new phase::

    PASS  bench        14 of 14 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 269 s
            note: survivor 9 (all): rtl/irr_sram_512x32.sv:35: u_hist_sram_1.enable stuck at 1 in
                  'enable & !write_enable', in the logic of u_hist_sram_1.read_pending
            note: survivor 92 (control): rtl/irr_egress.sv:55: '!reset' stuck at 1 in
                  '!reset & (count_next != 5'd0)', in the logic of u_egress.point_valid

The draws stay at 29 of 30 and 19 of 20, coverage at 628 of 628 lines and 220 of 223 branches, and the ten runs take
6.5 s together.
