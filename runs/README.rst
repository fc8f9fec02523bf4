====
Runs
====

Each row is a flow run that decided something. Slack is at ss_100C_1v60 in the func mode, with placement-estimated
parasitics and ideal clocks unless the record says otherwise. Routed runs give sign-off's figures (r1) or those of
the repair on the routed database (r2), both with extracted parasitics. Hold is the worst hold slack at ff_n40C_1v95 where the
run reached a repaired stage. Area is standard-cell area without taps. The records give the tool lines behind each
figure.

====== ================================ ============== ======== ======== ======= ========== ===== ============
Run    Record                           Stage reached  WNS (ns) TNS (ns) Hold    Overflow   DRC   Area (um2)
====== ================================ ============== ======== ======== ======= ========== ===== ============
s1     `s1_synthesis.rst`_              synthesis      --       --       --      --         --    about 300,000
p1     `p1_p2_placement.rst`_           detail place   -1.60    -1.60    --      --         --    about 310,000
p2     `p1_p2_placement.rst`_           detail place   +0.86    0.00     +0.05   0.0 (GRT)  --    313,174
c1     `c1_stock_clock_tree.rst`_       clock tree     +0.42    0.00     +0.03   --         --    --
s2     `s2_scan.rst`_                   detail place   +0.64    0.00     --      --         --    383,346
c2     `c2_planned_clock_tree.rst`_     clock tree     -0.21    --       --      unknown    --    --
c3     `c3_clock_tree.rst`_             clock tree     +0.05    0.00     +0.05   --         --    --
g1     `g1_global_route.rst`_           global route   --       --       --      33 -> 11   --    --
r1     `r1_first_route.rst`_            sign-off       -0.106   -0.35    +0.009  0          0     369,314
c4     `c4_clock_tree.rst`_             clock tree     -0.137   -0.8     +0.055  --         --    --
r2     `r2_repaired_route.rst`_         sign-off       +0.180   0.00     +0.065  0          0     378,980
rc1    `rc1_estimate.rst`_              RC estimate    --       --       --      --         --    --
p3     `p3_unit_placement.rst`_         global place   +0.646   --       --      --         --    --
c5     `c5_clock_tree.rst`_             clock tree     +0.075   --       --      --         --    --
r3     `r3_route.rst`_                  sign-off       +0.108   --       +0.077  0          --    337,439
e1     `e1_eco_trial.rst`_              B sign-off     -0.258   --       +0.049  --         0     --
rp1    `rp1_routed_repair.rst`_         routed repair  +0.174   --       +0.078  --         --    --
r5     `r5_clean_signoff.rst`_          sign-off       +0.211   0.00     +0.045  0          0     346,670
c6     `c6_trunk.rst`_                  global route   --       --       --      --         --    --
r6     `r6_signoff.rst`_                sign-off       +0.345   0.00     +0.038  0          0     344,296
c7     `c7_root_layers.rst`_            global route   --       --       --      --         --    --
rp2    `rp2_detoured_nets.rst`_         routed repair  +0.34    --       +0.06   --         --    --
e2     `e2_eco.rst`_                    B sign-off     +0.407   0.00     +0.019  --         0     348,611
v1     `v1_release.rst`_                release bars   --       --       --      --         --    --
c8     `c8_root_halves.rst`_            global route   --       --       --      --         --    --
r7     `r7_signoff.rst`_                sign-off       +0.244   0.00     +0.033  0          0     344,017
r7a    `r7_signoff.rst`_                sign-off       +0.241   0.00     +0.033  0          0     344,071
e3     `e3_eco.rst`_                    B sign-off     +0.551   0.00     +0.015  --         0     347,628
e4     `e4_eco_trial.rst`_              B ECO route    --       --       --      congested  --    --
c9     `c9_trunk_guides.rst`_           global route   --       --       --      --         --    --
r8     `r8_signoff.rst`_                routed repair  -0.88    --       +0.07   0          --    --
r10    `r10_signoff.rst`_               sign-off       -0.156   -0.16    +0.078  0          0     --
e5     `e5_eco_trial.rst`_              B sign-off     +0.148   --       +0.021  congested  0     --
q1     `q1_repair_estimate.rst`_        sign-off       +0.407   0.00     +0.077  0          0     339,134
r11    `r11_signoff.rst`_               routed repair  +0.01    --       +0.06   0          --    --
e6     `e6_eco.rst`_                    B ECO route    --       --       +0.06   --         --    --
r12    `r12_signoff.rst`_               sign-off       +0.035   0.00     +0.055  0          0     336,529
t18    `r12_signoff.rst`_               clock balance  --       --       +0.055  --         --    --
e8     `e8_eco.rst`_                    B sign-off     +0.640   0.00     +0.066  --         0     342,609
e8a    `e8_eco.rst`_                    B sign-off     +0.640   0.00     +0.066  --         0     342,646
v2     `v2_release.rst`_                release bars   --       --       --      --         --    --
t19    `r14_signoff.rst`_               clock balance  --       --       +0.056  --         --    --
r13    `r14_signoff.rst`_               sign-off       +0.034   0.00     +0.058  0          0     336,677
r14    `r14_signoff.rst`_               sign-off       +0.034   0.00     +0.058  0          0     336,677
t20    `t20_routed_check.rst`_          routed check   +0.73    --       +0.04   --         --    --
t21    `t20_routed_check.rst`_          routed check   --       --       --      --         0     --
t22    `t20_routed_check.rst`_          routed check   +0.56    --       +0.03   --         0     --
r15    `r15_signoff.rst`_               sign-off       +0.302   0.00     +0.039  0          0     334,914
t23    `r15_signoff.rst`_               clock balance  --       --       +0.054  --         --    --
t24    `r15_signoff.rst`_               clock balance  --       --       +0.056  --         --    --
r16    `r15_signoff.rst`_               sign-off       +0.420   0.00     +0.057  0          0     335,110
e9     `e9_eco.rst`_                    B sign-off     +0.576   0.00     +0.049  --         0     338,426
r17    `r17_signoff.rst`_               sign-off       +0.587   0.00     +0.066  0          0     338,576
t25    `r17_signoff.rst`_               clock balance  --       --       +0.070  --         --    --
r18    `r17_signoff.rst`_               sign-off       +0.588   0.00     +0.056  0          0     338,959
r21    `r21_signoff.rst`_               sign-off       +0.306   0.00     +0.059  0          0     339,598
r21b   `r21_signoff.rst`_               B ECO          --       --       +0.03   --         --    --
t26    `r21_signoff.rst`_               antenna rounds --       --       --      --         --    --
r21c   `r21_signoff.rst`_               B sign-off     +0.540   0.00     +0.029  --         0     343,523
====== ================================ ============== ======== ======== ======= ========== ===== ============

.. _s1_synthesis.rst: s1_synthesis.rst
.. _c6_trunk.rst: c6_trunk.rst
.. _r6_signoff.rst: r6_signoff.rst
.. _c7_root_layers.rst: c7_root_layers.rst
.. _rp2_detoured_nets.rst: rp2_detoured_nets.rst
.. _e2_eco.rst: e2_eco.rst
.. _v1_release.rst: v1_release.rst
.. _c8_root_halves.rst: c8_root_halves.rst
.. _r7_signoff.rst: r7_signoff.rst
.. _e3_eco.rst: e3_eco.rst
.. _e4_eco_trial.rst: e4_eco_trial.rst
.. _c9_trunk_guides.rst: c9_trunk_guides.rst
.. _e5_eco_trial.rst: e5_eco_trial.rst
.. _r8_signoff.rst: r8_signoff.rst
.. _r10_signoff.rst: r10_signoff.rst
.. _q1_repair_estimate.rst: q1_repair_estimate.rst
.. _r11_signoff.rst: r11_signoff.rst
.. _e6_eco.rst: e6_eco.rst
.. _r12_signoff.rst: r12_signoff.rst
.. _e8_eco.rst: e8_eco.rst
.. _v2_release.rst: v2_release.rst
.. _r14_signoff.rst: r14_signoff.rst
.. _t20_routed_check.rst: t20_routed_check.rst
.. _r15_signoff.rst: r15_signoff.rst
.. _e9_eco.rst: e9_eco.rst
.. _r17_signoff.rst: r17_signoff.rst
.. _r21_signoff.rst: r21_signoff.rst
.. _p1_p2_placement.rst: p1_p2_placement.rst
.. _c1_stock_clock_tree.rst: c1_stock_clock_tree.rst
.. _s2_scan.rst: s2_scan.rst
.. _c2_planned_clock_tree.rst: c2_planned_clock_tree.rst
.. _c3_clock_tree.rst: c3_clock_tree.rst
.. _g1_global_route.rst: g1_global_route.rst
.. _r1_first_route.rst: r1_first_route.rst
.. _c4_clock_tree.rst: c4_clock_tree.rst
.. _r2_repaired_route.rst: r2_repaired_route.rst
.. _rc1_estimate.rst: rc1_estimate.rst
.. _p3_unit_placement.rst: p3_unit_placement.rst
.. _c5_clock_tree.rst: c5_clock_tree.rst
.. _r3_route.rst: r3_route.rst
.. _e1_eco_trial.rst: e1_eco_trial.rst
.. _rp1_routed_repair.rst: rp1_routed_repair.rst
.. _r5_clean_signoff.rst: r5_clean_signoff.rst

Functional checks are recorded in `f1_function.rst`_ and, for the SRAM access schedule and the reset phases, in
`f2_mutants.rst`_. ``runs/signoff.csv`` holds the figures of run r21c (A and B), release 1.2, as
``signoff run --record`` wrote them, and the sign-off command compares later runs against it.

.. _f1_function.rst: f1_function.rst
.. _f2_mutants.rst: f2_mutants.rst
