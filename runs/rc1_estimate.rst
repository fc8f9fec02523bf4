================================================
rc1: Estimated parasitics against the extraction
================================================

Run r2 passed the flow's own slew and capacitance checks, yet sign-off found about a thousand slew and dozens of
capacitance violations. The flow's estimate of wire and via RC (``flow/layer_rc.tcl``) was the kit's generic
correlation, so we compared it with sign-off's slow-corner extraction of the same layout and set new values from
that comparison.

Method
======

Both sides use r2's final database. The extraction is sign-off's SPEF at ss_100C_1v60, which OpenRCX wrote with the
PDK's max rules and the kit's cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm). The estimate
is ``estimate_parasitics -placement`` and ``estimate_parasitics -global_routing`` on the same database, the second
after a fresh ``global_route -allow_congestion`` with the flow's layer adjustments (met1 to met4). Timing uses the
ss_100C_1v60 Liberty, the typical SRAM views and the final SDC.

The routed length per layer and the via counts come from the DEF that sign-off extracted. A least-squares fit over
the 17,318 signal nets longer than 20 um gives the extracted resistance and capacitance per um of each layer:

===== ============== ============ =============
Layer R (ohm/um)     C (fF/um)    Routed (mm)
===== ============== ============ =============
met1  1.665          0.175        652
met2  1.666          0.166        639
met3  0.232          0.206        726
met4  0.231          0.197        259
===== ============== ============ =============

With the layer values fitted, the cut resistances come out within 8% of the kit's values, and the fit predicts each
net's extracted resistance to 1% at the 90th percentile. The met1 and met2 resistance is nearly twice the old
estimate, and the met3 and met4 resistance is 1.5 times.

The sample has 142 nets:

======== ===== ============== ==================================================================
Group    Nets  Routed (um)    Contents
======== ===== ============== ==================================================================
long     70    1,227 - 2,300  the longest routed signal nets, among them SRAM address and data nets and ``read_enable``
SRAM     17    934 - 1,224    further nets inside the SRAM wrappers (``u_*_sram*/net*``)
ordinary 40    5 - 90         a random draw of nets outside the longest 3,000
clock    15    428 - 1,292    the longest clock nets
======== ===== ============== ==================================================================

For every net we took the total capacitance (wire and pins), the total wire and via resistance, and the largest
slew at a sink pin at ss. The five ``point_data`` output nets have only a port as load and give no sink slew, so
they count in the capacitance and resistance figures only.

Results
=======

Each figure is the estimate divided by the extraction. The table gives the median, and the minimum for capacitance
and slew.

======== ============== ======= ======= ======= ========== ==========
Group    Setting        C p50   C min   R p50   Slew p50   Slew min
======== ============== ======= ======= ======= ========== ==========
long     old placement  0.49    0.15    0.54    0.39       0.13
long     new placement  0.74    0.22    1.02    0.60       0.19
long     old global     0.98    0.87    0.69    0.90       0.74
long     new global     1.11    0.95    1.08    1.08       0.93
SRAM     old placement  0.71    0.45    0.49    0.58       0.34
SRAM     new placement  1.07    0.67    1.12    1.06       0.54
SRAM     old global     1.01    0.84    0.57    0.90       0.57
SRAM     new global     1.12    0.93    1.04    1.06       0.80
ordinary old placement  0.83    0.63    0.81    0.87       0.71
ordinary new placement  1.01    0.84    0.75    1.02       0.88
ordinary old global     1.05    0.82    1.13    1.05       0.86
ordinary new global     1.13    0.87    1.41    1.11       0.90
clock    old placement  1.00    0.85    0.65    1.00       0.86
clock    new placement  1.08    0.84    0.79    1.04       0.86
clock    old global     1.03    0.87    1.01    0.94       0.88
clock    new global     1.12    0.94    1.21    1.09       0.95
======== ============== ======= ======= ======= ========== ==========

The old global-route estimate had the capacitance about right but only two thirds of the resistance. On long nets the
far-sink slew came out a tenth low, and on some SRAM nets up to 43% low. With the new values the global-route
estimate of long nets is 5% to 11% above the extraction at the median, which is the conservative side. The worst
nets are now 7% low on slew and 5% low on capacitance. The global-route stage repairs slew and capacitance with these
estimates, so this is the figure that matters for the violations that r2 left. The three lowest are SRAM-wrapper
nets of about 1,000 to 1,200 um (``u_hist_sram_0/net7804`` 0.655 ns extracted, 0.522 ns estimated).

The placement estimate cannot reach the extraction on long nets. Their routes detour around the macros by a factor
of 2 over the Steiner length at the median (3.2 at the 90th percentile, and 6 for ``applied_config[117]``), while
ordinary nets route within 2% of it. The signal values for placement are therefore set per Steiner um of ordinary
and SRAM nets, including their vias. This puts those nets within 7% on capacitance and slew, and long nets stay
about a quarter low until global route.

Chosen values
=============

===================== ==================== ==================== ===================================
Layer or wire         R new (kOhm/um)      C new (pF/um)        Old R, C
===================== ==================== ==================== ===================================
met1                  1.70e-3              1.79e-4              8.929e-4, 1.724e-4
met2                  1.70e-3              1.70e-4              8.929e-4, 1.362e-4
met3                  2.37e-4              2.11e-4              1.567e-4, 2.150e-4
met4                  2.37e-4              2.01e-4              1.567e-4, 1.481e-4
placement signal      2.2e-3               2.10e-4              met2
placement clock       met3                 met3                 met3
===================== ==================== ==================== ===================================

The layer values are the fitted values plus about 2%. The via resistances stay at the kit's values per cut. li1 and
met5 carry no signal routing in this design and are unchanged.

Not checked
===========

- The fast and typical corners. The values follow the max rules, so the fast-corner estimate is pessimistic for
  capacitance and for hold.
- ``scan_en`` and the clock-gate enables did not fall among the longest 3,000 nets and are not in the sample.
- The global routes here come from r2's final placement, so the flow's own global route may differ slightly.
- The effect on a complete flow run (buffer count, area and sign-off slews) has not been measured. That needs a
  new run.
- Coupling is counted into the per-um capacitance as an average. Nets that run beside busy neighbours can still
  exceed the estimate.
