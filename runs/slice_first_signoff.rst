========================================
Slice: first route and whole sign-off
========================================

The slice went from its clock tree through global route, detailed route, fill
and GDS with the line-store columns (``make slice-grt``, ``slice-route``,
``slice-final``, ten threads for detailed routing) with the flow of commit 42cdf02,
and ``signoff run`` then judged it whole (``make signoff-slice`` with
``SIGNOFF_RECORD=--record``). Figures that rest on the SRAMs' typical-only
timing views are estimates, which covers every path into or out of an SRAM and
the SRAMs' 46.6 mW of the power.

Detailed routing took 68 minutes and came down from 10,108 violations after
the first pass to 2 after the 64th, which it could not clear:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_filter.u_coef.u_harm.u_macro net:u_filter.u_history.harm_read\[0\]
     bbox = (79.8840, 59.7600) - (79.9200, 59.8080) on Layer M4

Each history macro stands directly on its coefficient macro, and its
``rd_out[0]`` pin lies 48 nm above that edge, so any wire on the pin is too
close to the lower macro's obstruction. The ORFS final report then stopped on
its own drop analysis (``PSM-0069 Check connectivity failed on VDD``); the flow
now leaves that analysis to sign-off, which found the same fault (below).

Sign-off
========

Verdict FAIL: 22 checks passed, 6 failed, 6 not applicable. The first run also
failed gatesim, power and ir, because the slice bench checked that
``scan_out`` is low, which holds only before the chains are stitched, and
structure, because ``scan_mode`` has nothing to bypass in the slice. The bench
check was dropped and ``scan_mode`` listed under ``[[allow]]``, and the second
run, whose figures follow, passed those.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - fail
     - setup +12.8 ps at SS, hold -8.1 ps at FF on 15 scan-shift endpoints (SI)
   * - clocks
     - fail
     - 6 clock pins over 60 ps of slew at TT, worst 174 ps; latency 392 ps, skew 114 ps at SS
   * - electrical
     - fail
     - 20 pins over 320 ps of slew at SS, worst 395 ps
   * - grid, ir
     - fail, error
     - both rails cut off between the line-store columns, so no drop figure
   * - routing
     - fail
     - the 2 spacing markers above
   * - drc, lvs
     - pass
     - 0 violations beyond the stock cells' markers; metal traced to every pin
   * - gatesim, bench, coverage, mutants
     - pass
     - 100% of lines and branches; mutants 29 of 30 and 19 of 20
   * - power
     - pass
     - 59.1 mW in the workload, 46.6 mW of it the SRAMs (estimate)
   * - equiv, crossings, rtl, structure, sdc, constrained, exceptions, corners, macros, placement, size, parasitics, goals
     - pass
     - final utilization 56.8% (cells and macros over the core), 37,174 cells placed

Causes and the fixes for the next run
=====================================

* Grid. The SRAM macro grid carries a 2.16 um halo. In this floorplan,
  ``check_power_grid`` then finds no rail or strap between the columns joined
  to the supply pins, although every stacked via from M2 to M5 is in place. A
  floorplan with the halo set to zero and nothing else changed, checked the same
  way, is whole. Why the halo breaks the connection here and not in the
  earlier floorplan with the pairs was not found.
* Routing. The history macros stand 0.54 um above the coefficient macros.
* Hold. The flow repaired hold with a 10 ps margin, and the extracted
  parasitics took 8 ps more on scan-shift paths. The margin becomes 25 ps.
* Clock slew. The worst pins hang on a leaf of lane 3's gated tree whose sinks
  lie in the spine and east of the fundamental macros, so the leaf net runs
  round them. Sinks are now clustered within 20 um.
* Signal slew. Repair works to the Liberty limit, which routing then passes.
  Repair now keeps a 20% margin.

The flow carries all five fixes (commits 2fa9df5 and c34520a).
A run with them reached global route before the session's runs were stopped:
``check_power_grid`` finds both rails whole there, global routing has no
overflow, and repair at global route left setup at +6.8 ps and hold at
-35.9 ps on input-register paths (``in_zone_q[2]``), which is for detailed
routing and sign-off to settle. Every miss of the first run stands in
``signoff/pending``.
