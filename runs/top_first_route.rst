==================================
Top: first clock tree and routing
==================================

The top was built again from synthesis on the routed slice's views (LEF and a
Liberty view per corner from ``6_final.odb`` and its extracted parasitics, each
corner in a session of its own) with the flow of commit 42cdf02 and ten
threads, through ``make top-final``. It reached detailed routing, which had not
converged when the session's runs were stopped, so there is no routed top, no
GDS and no sign-off run of the top yet.

Clock tree
==========

The slice views give the slice's clock insertion at 331 to 462 ps at SS. The
tree builder balanced the top's own registers against it by putting 19
``BUFx24`` delay buffers (about 480 ps at SS) ahead of the register tree, which
left the top's registers about 1.4 ns behind ``clk`` at SS:

.. code-block:: text

     1    2.8   11.5   25.7  142.4 ^ delaybuf_48_clk/Y (BUFx24_ASAP7_75t_L)
     ...
    21   14.0   39.3  245.9 1408.1 ^ clkbuf_leaf_46_clk_regs/Y (BUFx24_ASAP7_75t_L)
                39.3    0.6 1408.6 ^ u_fanout_south/row_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Repair after the tree left setup at -185 ps at SS on paths from the fan-out
registers into the slices (``g_slice[0].u_slice/rst_n``, ``in_sample``,
``scan_in``) and hold at -37.6 ps. In the flow's own constraints, where
``scan_en`` is free, its paths to the register port's scan enables cross into
``reg_clk`` under the 1 ns bound of the crossings and missed by up to 740 ps;
sign-off's modes hold ``scan_en`` by case analysis, so that miss exists only in
the flow. Both the long insertion and the leaf above (246 ps in one buffer) are
for the next run to look into.

Global route
============

Global routing after the tree left 112 g-cells over capacity (M2 25, M4 37,
M5 1, M6 49), all within 20 um of x = 370 um on the south strip, under the
register port and flow control, beside the ``clk``, ``bf_*`` and ``reg_*``
pins. The flow's global-route stage could not end with any overflow, because
every repair is followed by an incremental reroute that fails on it
(``GRT-0116``), and its first attempt spent over 15 minutes in one such reroute.
``flow/pcu_top/global_route.tcl`` now routes the top once with the overflow
allowed and no repair, so that the detailed router clears it; timing is
repaired after the clock tree only.

Detailed route
==============

Violations after each of the first ten passes, at about three minutes a pass
after the first two:

.. code-block:: text

   4924  1184  1194  399  317  298  291  238  225  183

The last pass left 48 shorts and 45 end-of-line keep-outs on M2, 22 keep-outs
on M4 and a few more, nearly all in the overflowing area. The run was stopped
there. The first trial of the top, on the placed slice's views and without
that overflow, had converged to no violations in 69 minutes at four threads.

Pins spread
===========

The 90 pins of the south edge's middle (register port, framing, ready and
resets) stood within 40 um of ``clk``. They were spread over 80 um each way
(``flow/pcu_top/pins.tcl``), and the top was taken from its floorplan to global
route again, eight threads, same netlist and views, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - pins within 40 um
     - pins within 80 um
   * - global-route overflow (M2 / M4 / M5 / M6)
     - 112 (25 / 37 / 1 / 49)
     - 37 (2 / 18 / 0 / 17)
   * - hold after repair at the tree
     - -37.6 ps
     - -7.7 ps

The overflow fell by two thirds and stays within 20 um of ``clk`` on the south
strip. The spread is kept. Detailed routing on it was started late and stopped
with the session's runs after its first pass, which left 3,977 violations
against 4,924 before.

Next work
=========

* Clear the rest of the south strip's overflow before detailed routing, for
  example by keeping the register port's cells out of the g-cells beside
  ``clk``.
* Read the top's insertion against the slice views, and the leaf buffer with
  246 ps, before repair.
* Then route, sign off whole, write the hand-off views and run flat timing.
