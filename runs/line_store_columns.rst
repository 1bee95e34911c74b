===================================
Slice: line-store macros in columns
===================================

With the reset registered, the placed slice still had 715 global-route
overflow at ten iterations. The flow's global route after the clock tree ran
its 30 iterations and then began to drop the clock nets' non-default rules to
make room, which it does only when overflow remains:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_filter.gen_lane\[6\].u_lane.lane_clk

The run was stopped there. Nearly every overflowing g-cell (673 of 693) had no
horizontal capacity at all, and all lay over the inner macro of the west pair
(x 20 to 50 um, y 100 to 125 um) and in the north channel above it. Only 22 nets
passed there. Tracing them through the netlist showed the read select in the
pair channel driving ``partner_2`` near the centre, and the write slots of the
east pair placed west of the history block. The pair channel opens only north
and south, because M1 to M4 are blocked over both macros, and to the south the
nets met the history block, with a 3.5 um gap between it and the pair. The
lanes, placed in the pockets west and east of the history block, crossed the
same gap. So the plan's arrangement (pairs facing each other in the north
corners) left those buses no legal way east.

The core is 172.8 um high, more than the two 84 um macros need, so each pair
was stacked as a column along the west or east edge, mirrored on the west, so
that both macros face the core over their whole height. Nothing else changed:
same netlist, core, SRAM block and settings. The pockets beside the history
block now open to the north over 25 um instead of 3.5 um. The run was
``make slice-cts`` and ``slice-grt`` with eight threads, and
``slice-timing`` and ``slice-congestion`` on the placed design.

.. list-table::
   :header-rows: 1

   * - figure
     - pairs in the north corners
     - columns on the west and east edges
   * - global-route overflow after placement, 10 iterations
     - 715 (M2 467, M3 25, M4 215, M5 8)
     - 0
   * - global-route overflow after the tree, 30 iterations
     - not cleared (rules dropped, run stopped)
     - 0
   * - WNS / TNS at SS, func, ideal clock
     - +76.2 / 0 ps
     - +58.4 / 0 ps
   * - WNS at FF
     - +194.8 ps
     - +210.2 ps
   * - hold at FF before the tree
     - -2.9 ps
     - -15.3 ps
   * - cells after placement (no taps)
     - 29,308
     - 29,255
   * - SLVT share
     - 7.0%
     - 7.0%

The floorplan check (``scripts/check_floorplan.tcl``) now holds the columns:
each spans its edge of the core and faces it. It fails on the placed pairs,
whose pins face the core's edges. The plan's floorplan section still describes
the pairs, so this is a recorded deviation.
