=========================
s2: scan insertion
=========================

``flow/scan_replace.tcl`` (after the floorplan) replaces every flop by its scan twin and ties its scan enable to
``scan_en``. ``flow/scan_stitch.tcl`` (after global placement) finds each flop's domain by tracing from the clock
ports through the clock gates, cuts each domain into west-to-east slabs of equal count, and stitches each chain up the
west half of its slab and back down the east half. It moves a synchronizer's first stage away from the end of a
chain and removes the RTL's tie cells on ``scan_out``.

``make check-scan`` writes the netlist of the placed database and runs ``scripts/scan_shift.sh`` on it::

    chains 447 448 447 448 447 448 447 (clk) and 504 (ctrl_clk)
    3636 of 3636 flops chained, 0 mismatches
    PASS: every chain shifts its pattern

========================================= ============== ==============
Figure                                    p2 (no scan)   s2 (scan)
========================================= ============== ==============
Worst setup slack, ss, ideal clocks (ns)  +0.86          +0.64
Standard-cell area after repair (um2)     356,940        383,346
========================================= ============== ==============

The area figures here include the repair and port buffers that ``3_place.odb`` holds, so they differ from the
313,174 um2 of logic cells counted in p2 without them.

Open: starting utilization is computed from the synthesized netlist before the flops are swapped, because the outline
is sized before scan replacement. The plan defines it on the scan-mapped netlist. The placed design is at 47.7%.
