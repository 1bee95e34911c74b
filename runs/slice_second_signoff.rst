======================================
Slice: second route and whole sign-off
======================================

The slice flow with the fixes of the first sign-off (commits 2fa9df5 and
c34520a: SRAM macro grid without a halo, supply ring 0.54 um off the core, two
rows between the stacked macros, 25 ps hold margin, 20% slew margin, sink
clusters within 20 um) was taken from its floorplan to global route in one
session and from there through detailed route, fill and GDS in the next
(``make slice-final SLICE_THREADS=10``). ``signoff run`` then judged it whole
(``make signoff-slice SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record``). Figures
that rest on the SRAMs' typical-only views are estimates.

Detailed routing took 59 minutes at ten threads and converged: 11,503
violations after the first pass, 3 after the eleventh, none after the
fourteenth. The RC and routing fixes worked. Both rails are whole, the drop is
0.85% against the slice's 1%, and the router left no marker at the stacked
macros.

Sign-off
========

Verdict FAIL: 22 checks passed. Grid, ir and routing failed only because
their pending rows no longer had anything under them, and those rows are gone.
Slack, clocks and electrical failed on the misses below, which are now in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - first run (42cdf02)
     - this run (c34520a)
   * - setup at SS
     - +12.8 ps
     - -2.3 ps, one endpoint (``coef_data[26]`` to ``coef_data_q[26]``)
   * - hold at FF
     - -8.1 ps, 15 endpoints
     - -15.8 ps, 12 endpoints (``in_valid`` to ``in_set_q[0]``)
   * - clock slew at TT
     - 174 ps, 6 pins
     - 156.8 ps, 15 pins (``cfg_shift_harm_q[2]``)
   * - port register skew at SS
     - pass
     - 71.5 ps against 50, 39 of 150 port registers
   * - signal slew at SS
     - 20 pins, worst 395 ps
     - 11 pins, worst 577 ps
   * - grid, ir
     - rails cut off, no figure
     - whole, 0.85% drop
   * - routing markers
     - 2
     - 0
   * - drc, lvs, gatesim, power, coverage, mutants
     - pass
     - pass; 58.7 mW (46.6 mW of it SRAMs, estimate); mutants 29 of 30 and 19 of 20
   * - clock latency and skew at SS
     - 392 ps, 114 ps
     - 397 ps, 159 ps
   * - placed cells, final utilization
     - 37,174, 56.8%
     - 40,193, 57.6%

Causes
======

The input registers and the port skew share one cause. The tree builder hung
the leaves of the input registers (``clknet_leaf_0``, ``_1``, ``_74``, near the
north-west corner) on a level-3 net, ``clknet_3_0_0_clk_regs``, whose driver
stands 107 um away at the core's centre. That net's delay puts those 37
registers about 45 ps after the mean of the 150 port registers at SS:

.. code-block:: text

   port registers 150 mean 448.9
      491.7  +42.7 in_zone_q[0]$_DFFE_PP_  clknet_leaf_0_clk_regs
      495.9  +47.0 in_phase_q$_DFFE_PP_  clknet_leaf_1_clk_regs
      503.2  +54.3 u_filter.gen_lane[4].u_lane.carry_m1[26]$_DFF_P_  ...lane_clk

The late capture clock also costs the input paths their hold, which the flow's
repair at global route could not recover (``RSZ-0064``, -10.9 ps left with the
25 ps margin). The same net carries ``cfg_shift_harm_q[2]`` straight on a
branch, not on a leaf, which gives the worst clock slew.

The 577 ps signal slew is on one net into three gates (``_28059_``,
``_28060_``, ``_28061_``), which the flow's repair at global route did not
reach.

Next work
=========

* An ECO stage on the routed slice that reads extracted parasitics and repairs
  hold, setup and slew where they stand, and moves the branch-hung register to
  a leaf.
* In the flow, move each branch buffer of the tree to the centre of its loads
  before the leaves, so that no level-3 net runs 107 um.
