=====================================
Slice congestion: lanes held in place
=====================================

The placed slice has 1,104 global-route overflow that more iterations do not
clear. Nearly all of it lies in g-cells with no capacity over the inner
north-west line-store macro, and the placer puts the lane logic west and east
of the SRAM block rather than in the north centre. For these trials the slice
was synthesized hierarchically so that every cell of a lane keeps its lane's
name, the lanes were held in a north-centre region during global placement,
and the result was judged at global placement and global routing. The
floorplan and the flow were otherwise unchanged, with four threads.

How the trials ran
==================

Both trials used the slice's make file (``slice-place``, ``slice-timing`` and
``slice-congestion``) with a work area of their own, SLICE_THREADS = 4 and
these additions on the command line::

  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
  PRE_GLOBAL_PLACE_SKIP_IO_TCL=<region hook>
  PRE_DETAIL_PLACE_TCL=<release hook>

The region hook creates an INCLUSIVE region between the inner line-store
macros and north of the SRAM block (45.32 to 131.80 um by 108.72 to 174.96 um,
which is all the rows there) and a group for its cells. The release hook drops
the region before legalization, as the top does, so that repair buffers are
not fenced out. The core was held at the current 172.8 um square, so the
larger hierarchical netlist fills 55.7% of it instead of 52.8%. The hooks were
trial scripts in the build area and were not committed, since neither trial is
kept in the flow.

* Trial A held the ten lanes (``u_filter/gen_lane[*].u_lane``, 22,900 cells,
  3,178 um2, 55.5% of the region).
* Trial B started from trial A's netlist and floorplan and held the lanes, the
  reduction and the output FIFO (25,901 cells, 3,611 um2, 63.0%). That needs
  a target density above the region's 0.64, so this run had PLACE_DENSITY =
  0.68 in place of 0.60.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - flat, no region
     - A: lanes held
     - B: lanes, reduction and FIFO held
   * - cells after synthesis
     - 28,749
     - 34,649
     - 34,649
   * - cell area after synthesis
     - 3,918 um2
     - 4,797 um2
     - 4,797 um2
   * - cells after placement (no taps)
     - 29,335
     - 37,832
     - 37,469
   * - SLVT share after placement
     - 12.6%
     - 45.7%
     - 46.1%
   * - WNS / TNS at SS, func
     - +4.9 / 0 ps
     - +2.3 / 0 ps
     - +0.3 / 0 ps
   * - worst flop-to-flop slack at SS
     - +173.4 ps
     - +199.3 ps
     - +191.5 ps
   * - global-route wire length
     - 288,144 um
     - 344,461 um
     - 279,300 um
   * - overflow M2 / M3 / M4 / M5
     - 468 / 231 / 354 / 51
     - 6,533 / 1,287 / 2,435 / 351
     - 861 / 145 / 593 / 65
   * - total overflow
     - 1,104
     - 10,606
     - 1,664
   * - of which in g-cells with no capacity
     - 905
     - 9,827
     - 1,486
   * - at the inner north-west / north-east line-store macro
     - 890 / 0
     - 1,343 / 6,628
     - 1,058 / 467
   * - placement / global route run time
     - 4:16 / 0:55
     - 5:17 / 2:02
     - 5:26 / 0:53

Setup held in both trials. The worst path is still ``rst_n`` into the scale
table or a line-store clock gate, behind its 600 ps port budget, and the
flop-to-flop worst is the line-store partner register in all three runs.
Global routing, A and B::

  Total          2190716        489902           22.36%             9 / 12 / 10606
  Total          2190606        385853           17.61%             6 /  6 / 1664

Cause
=====

In trial A the lanes went exactly into the region, but global placement
keeps every cell outside a group out of the region, not only the group inside
it. The reduction and the FIFO, which are the lanes' only loads, were pushed
out to the east below the north-east pair (centre near 132, 86 um), and the
accumulator buses, with the buffers that repair put on them, crossed the inner
north-east macro. Trial B put the whole
chain from lane to FIFO in the north centre beside the output pins. Wire length
then fell 3% below the flat run despite 28% more cells, and the east side
mostly cleared, but 1,525 of the 1,664 overflow still lies over the two
inner line-store macros.

The nets there show the real cause. M1 to M4 are blocked over every macro and
M5 runs north to south, so nothing crosses a line-store macro horizontally, and
each pair channel opens only to the south. The placer and repair still treat
the channel rows as if they were next to the north centre. In the flat run a chain
of ``OR3x1`` and ``AND3x1`` in the north-west channel (x = 23 um) feeds cells
at x = 53 to 66 um across the macro. In trial B, repair buffers on the sample and
index nets to both pairs sit in the two channels and are joined straight across
the die (``BUFx2`` at 153, 130 um to ``BUFx2`` at 24, 130 um), and top-level
registers that serve the north centre, such as ``shift_harm``, were parked in
the channels once the region had closed the north centre to them.

Holding the lanes moves them, but it does not give the router a way across the
line-store pairs. Hierarchical synthesis at a keep size of 0 also costs 22%
more cell area and 28% more placed cells, and repair then turned 46% of the
cells to SLVT against 13%.

Next step
=========

This trial is not adopted. The floorplan needs a horizontal route over the
line-store pairs. The simplest is to lower the four line-store macros off the
north edge by a routing channel (4.32 um gives about 200 tracks on M2 and M4),
so that nets between the channels and the north centre can cross above them.
A fence on each pair channel that admits only that pair's logic would keep
other cells out of the channels. If the datapath region is kept, only
``pcu_mac_lane``, ``pcu_filter_reduce`` and ``pcu_filter_fifo`` should keep
their hierarchy (SYNTH_KEEP_MODULES) so that the rest synthesizes flat.

Not checked
===========

The lowered line-store pairs, the pair-channel fences and
SYNTH_KEEP_MODULES were not tried. The elaborated module names carry the instance path
(``pcu_mac_lane$pcu_slice.u_filter.gen_lane[0].u_lane``), so the keep list
needs checking against them. Trial B ran at a higher target density than the
others. Clocks were ideal, so hold (-14.5 ps at FF in both trials against
-3.2 ps flat, before any hold repair) and leakage were not judged. The CI
checks, scan-chain order and detailed routing were not run on either trial.
