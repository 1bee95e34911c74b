==============================
First placement of both levels
==============================

Both levels were taken through detailed placement on the real RTL at 1.0 GHz, with
scan flops swapped in and chains stitched, the RTL's clock gates, 5% OCV and the
30 ps setup uncertainty. Clocks are ideal and parasitics come from placement, so
hold is not judged yet. The figures below were measured again on a clean checkout
of commit 6bee0c0 (``make slice-timing``, ``make top-timing``,
``make slice-congestion``, ``make top-congestion``).

Slice
=====

The core is 172.8 um square in a 177.12 um die, sized from the synthesized area
for 52.8% starting utilization (3,918 um2 of cells and 11,842 um2 of macros).
The line-store pairs stand in the north corners, each west macro mirrored so that
the pins of the pair face across a 7.56 um channel. The four 64x256 macros form a
block in the south centre, harmonic on the west and mirrored, fundamental on the
east.

The first floorplan put the block flush with the south edge around a narrow
spine. Global routing after placement overflowed badly, because every pin of the
block opens onto the spine, M1 to M4 are blocked over the macros and M5 runs only
north to south, so the logic west and east of the block had almost no way to the
spine. The spine was widened to 17.28 um, the block was lifted onto a 10.8 um
channel along the south edge, and the coefficient pins were put at the spine's
mouth.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global-route overflow after placement
   * - block flush south, narrow spine
     - 14,692
   * - 17.28 um spine, 10.8 um south channel
     - 1,104

The remaining overflow sits where nets cross the inner north-west line-store
macro and the harmonic column. The placer puts lane logic west and east of the
block rather than in the north centre. Holding only the lane registers in a
north-centre region made it far worse (212,831), because flat synthesis keeps
only register names and the lanes' logic was pulled apart from them, so that
region was taken out again. Lowering the line store by one routing channel later
halved it (``line_store_channel.rst``).

The CI supply check found that buffers added by placement repair were on no
supply net (19,866 pins). The post-placement hook now runs ``global_connect``.

.. image:: ../doc/images/pcu_slice_placed.png

Placed timing:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS
     - +4.9 ps / 0 ps
   * - WNS at FF
     - +120.8 ps
   * - cells after synthesis / after placement (no taps)
     - 28,749 / 29,335
   * - SLVT share after placement
     - 12.6% (3,707 of 29,335)

The worst path is ``rst_n`` to the scale table: the 600 ps port budget, then an
input buffer and a buffer tree that spreads the synchronous reset over thousands
of flops. Every other slice input is registered at the slice edge, and a boundary
register on ``rst_n`` would take this path off the critical list for one more
cycle of reset latency. Register-to-register paths have at least 88 ps of slack.

Top
===

The die is 768.48 x 384.24 um, exactly 2:1 for a slice of 177.12 um, with the
slices in two rows of four, 12 um vertical channels and west and east strips, and
bands of about 10 um in the south, middle and north. Each unit of the top is
placed in its band, and the capture stages sit in the channels between slice
columns 0 and 1 and 2 and 3. The power grid is an M8 and M9 mesh that reaches the
slices' M5 pins, with M1 and M2 rails and M5 straps in the channels.

.. image:: ../doc/images/pcu_top_placed.png

The first placement missed by 44 ps on a scan chain end in the south strip,
timed at 1.0 GHz. The tester drives and strobes the scan pins only at the 10 ns
shift rate, so the SDC gives the clk scan pins ten cycles in ``func`` and the
flow's mode. Every top bench run now drives noise on ``scan_in`` with
``scan_en`` low, but the RTL leaves the scan inputs unconnected, so only a
gate-level run of the scanned netlist can show the exception true. That run and a
proof are still open.

Three flow workarounds were needed. Routability-driven placement never converged
inside the 10 um bands and is off. The unit regions are released before
legalization, because the legalizer treats them as fences for repair buffers.
Repair places buffers over the slices at the Steiner points of long nets, so a
hook moves them into the nearest channel before every detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS
     - +125.6 ps / 0 ps
   * - worst path
     - capture stage 2 to ``cap_out``, 294 ps of its 420 ps segment budget
   * - global-route overflow
     - 0 (4.7% of the resources used)
   * - cells of the top's own, after placement (no taps)
     - 6,958
   * - SLVT share
     - 20.0% (1,390 of 6,958)

The top is about half its planned 14,000 cells of its own. That figure was an
estimate, and no logic was added to reach it.

Not run or not checked
======================

Clock trees, routing and every check after placement. The slice's views for the
top come from the placed slice, before its clock tree, so the top's clock tree
cannot be balanced against them yet. Static IR drop was not run on either level.
