===========================
s1: first synthesis and R
===========================

The first synthesis of the full RTL, at ``NEIGHBOR_RADIUS`` = 2, gave 55,898 cells and 2,304,472 um2 with the nine
SRAMs. After the RTL changes that followed the first bench runs it gives 52,734 cells and 2,292,024 um2, so the
standard cells take about 0.300 mm2 beside the 1.992 mm2 of SRAM. From ``synth_stat.txt`` (``make synth``)::

    52734 2.29E+06 camaqua_irr
     3972 2.06E+04 irr_band_scorer$camaqua_irr.u_band_scorer
    12615 7.15E+04 irr_branch_metric$camaqua_irr.u_branch_metric

Settings
========

The trellis loop sets the synthesis settings. With the flow's stock settings (full-adder extraction and the ABC speed
script) the loop came out at 11.9 to 13.6 ns at the slow corner before wires. Without the adder extraction, but with
the generic ABC pass, it was 8.8 to 10.6 ns. With ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc`` and ``ABC_AREA
= 1`` (whose script maps for delay) it is 4.9 ns. We keep those settings and ``SYNTH_HIERARCHICAL = 1``, which keeps
the unit names for the path reports.

The price is the cell count. The delay-oriented mapping builds the adders and compares from many small gates, so the
design has about 1.5 times the 36,000 cells of the size estimate while its area is close to the estimate.

Neighbor radius
===============

The radius was to be set to bring the placed cell count nearest 36,000. Synthesized alone, the neighbor scorer has
8,158 cells at R = 1, 16,432 at R = 2 and 24,660 at R = 3, so R = 1 would give about 44,000 synthesized cells, still
far from 36,000. It would also take the standard-cell area down to about 0.26 mm2 (0.29 mm2 with scan). The plan's
south macro row needs a core at least 2,737 um wide, which 46% starting utilization gives only while the standard
cells are at least 0.31 mm2 (DR-9). At R = 2 the core is 2,733.8 um wide and the south pin gap was narrowed from 300
to 295 um to fit. At R = 1 it would lose another 100 um or so.

We keep R = 2, as planned. The cell count stays above the estimate and is within the specification's ceiling of
72,000 cells.

Not checked here: the cell count with a lighter ABC script at R = 1, which could come nearer 36,000 but would need a
faster trellis loop.
