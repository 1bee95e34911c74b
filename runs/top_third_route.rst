=================================================================================
Top: third route, with the new power grid, the scan_mode tree and the tap re-trim
=================================================================================

The top was built again from synthesis to GDS in
``build/pcu_top`` with the flow of commit c83a10c (grid 9ee7f22, scan_mode
86519c0, trunk c83a10c), on the views of the second slice run, with six
threads (``TOP_THREADS=6``). The run before it, the second route at 489ca8f, is
kept in ``build/pcu_top_v2route``. Synthesis gave the same netlist as that run.

Power grid
==========

The second route read 28.0% of drop on VDD and 27.5% on VSS, all in the one
channel row at y = 187.65 um. The slices' macro grid kept a 0.54 um halo, which
covered that row's rail, so pdngen left out its M2-to-M5 stacks and the rail
was fed only from the vertical channels. The same grid joined the slices'
0.12 um M5 straps to the 1.6 um M8 straps by stacked vias, which left M6 and M7
landing shapes as tall as the M8 strap (1,308 M6.W.2 and 151 V7.M7.EN.1
markers).

``flow/pcu_top/pdn.tcl`` now builds the slices' macro grid with no halo and gives
every layer from M5 to M9 straps of its own: M6 pairs (0.544 um) and M8 pairs
(2.0 um) 7.796 um apart, M7 straps (0.544 um) every 2.08 um, M9 straps (2.0 um)
every 4.167 um, each layer joined to the next by its own cut array (M6 to M7 at
a 0.078 um cut pitch, M8 to M9 at 0.114 um). The rail at y = 187.65 um now has
178 VDD stacks from M2 to M5 (14 before, all in the vertical channels).

A first version with M6 and M7 straps under the old M8 and M9 straps still read
7.2% in a separate drop estimate on the floorplan (OpenROAD's analyze_power_grid
with the kit's sheet resistances, each slice at 58.67 mW and the bump rows of
``signoff/pcu_top.bumps.toml`` as sources). Zeroing one layer at a time showed
that most of it sat in the slices' M5 pins: the analysis loads each slice
supply pin at its midpoint, and the nearest M6 strap was a few um away along a
0.12 um strap. The M6 and M8 pairs are therefore placed so that one pair of
each straddles the middle of every slice row (y = 98.55 and 285.66 um).

.. list-table::
   :header-rows: 1

   * - grid on the floorplan (own estimate, VDD)
     - drop
   * - M6 and M7 under the old M8 and M9 straps
     - 7.16%
   * - same, M8 and M9 at 2.0 um and three times as dense, M7 too
     - 4.06%
   * - plus M6 under every M8 strap
     - 3.44%
   * - M6 pair across each slice's middle
     - 2.51%
   * - M8 pair across each slice's middle as well
     - 1.98%
   * - M7 twice as dense (committed)
     - 1.60% (VSS 1.50%)


The kit's KLayout deck (``asap7.lydrc`` of the platform) was run on a stream of
the whole floorplanned die with the slices' GDS in place, M4 to M9 and V4 to
V8 only. It found only rule classes that stock blocks break (M4.S.3, M4.S.4,
M4.S.5 inside the slices, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2
in the via arrays), and no M6.W.2, V7.M7.EN.1 or V6 spacing marker. The via
arrays are 8 x 2 cuts from M5 to M6, 7 x 7 from M6 to M7, 26 x 7 from M7 to M8
and 17 x 18 from M8 to M9.

scan_mode
=========

The flow holds scan_mode at 0, so buffer_ports skipped the port and repair
never reached the net from the north edge to the eight slices and the four
reset synchronizers' bypass muxes (2.84 ns of slew at SS, -3.26 ns of shift
setup from rst_n). ``flow/pcu_top/pre_detail_place.tcl`` now puts a BUFx4f at the
port and runs repair with the case analysis lifted. In the global placement
stage the same repair left the net alone after timing-driven placement had
run; in the detailed placement stage it builds a chain of nine buffers:

.. code-block:: text

   scan_mode_port10870 BUFx4f_ASAP7_75t_L (463.0, 382.9)
     wire10878 BUFx12f_ASAP7_75t_R (462.7, 374.8)
       wire10877 BUFx24_ASAP7_75t_R (462.6, 196.0)
       ...
                   wire10871 BUFx12f_ASAP7_75t_R (438.4, 9.2)
                     u_reg_port/u_reg_reset_sync/_4_ AO21x2_ASAP7_75t_SL (360.4, 7.0)

Clock trunk re-trim
===================

``clktap_5`` ended 85 ps late in the second route. Its tap had been pushed up the
central channel, and every other pad of its chain was placed over a slice,
where the trim measured it; legalization then moved those pads off the slice
with longer wires. ``flow/pcu_top/clock_tree.tcl`` now moves each pad off the
slices as it is placed, keeps the first pad at the tap so that the spine sees
the same load whatever the count, and trims in passes: pad count with a
detour of the last pad (0 to 80 um), tap cell, and last pad cell with its
detour. ``post_cts.tcl`` trims once more after repair and the last
legalization.

.. list-table::
   :header-rows: 1

   * - taps against target, tree stage
     - SS (ps)
     - FF (ps)
   * - second route, after the trim
     - -30.4 to +85.1
     - -29.5 to +87.8
   * - third route, after the trim
     - -5.0 to +9.7
     - -4.8 to +8.5
   * - third route, after repair
     - -4.9 to +9.8
     - -4.6 to +8.5
   * - third route, final
     - -8.6 to +10.1
     - -7.3 to +6.5


The final trim raised the target to the one tap without pads that stood late
(``clktap_9``, +9.8 ps), and with all taps moving at once it came out a little
wider than the state after repair. Hold repair put in 1,644 buffers (1,837 in
the second route).

Route
=====

Placement, the tree stage and global routing were each timed before the
next started (placement parasitics, ``func`` constraints):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - worst path
   * - placed, ideal clocks
     - -118.7 ps
     - -15.8 ps
     - `u_capture_east/q[92]` to `cap_out[92]`
   * - tree, propagated
     - -155.2 ps
     - -0.5 ps
     - `env_ready` to `u_gather/env_data[49]` through two hold buffers
   * - global route
     - -221.8 ps
     - -28.8 ps
     - `cap_out[101]` (setup), `u_capture_west/q[37]/D` (hold)


The placed picture shows the same spread as the second route: the register
port's rows packed in the middle of the south strip and repair buffers along
the channels. Global routing ended with no overflow on any layer (M6 and M7
keep 84% and 72% of the routing resource that they had with the old grid, and
use 5.2% and 0.9% of it). Detailed routing converged in 70 minutes at six threads:

.. code-block:: text

   2716  373  251  18  1  1  0

A separate ``make top-final`` after ``make top-route`` found ``vars.tcl``, which
every ORFS stage writes again, newer than ``5_1_grt.odb`` and started global
and detailed routing over. It was stopped six minutes in, the finish and GDS
steps were run on the routed database by their ORFS targets, and
``flow/pcu_top.mk`` now takes ``vars.tcl`` as an order-only prerequisite
(61138b8). The slice's ``6_final.gds`` under ``build/pcu_slice`` had been
replaced by a new slice run during this one, so the GDS merge and sign-off
took the second slice's GDS from a copy made at the start
(``build/pcu_slice_v2snap``, the same SHA-256 as the second slice's sign-off,
which gives each slice its 58.67 mW).

Sign-off
========

`signoff run signoff/pcu_top.toml --only ir,drc,electrical,slack,clocks --out
build/signoff/top_v3 -D slice=build/pcu_slice_v2snap -j 6`, against the second
route's whole run (``build/signoff/top``). The constraints changed in between.
Commit 93d1022 cut ``scan_in`` in ``func`` and times the reset pins' 1 ns bound
from the clock edge, and gives -176.7 ps of func setup for the second route
under the new constraints, in place of -243.6 ps.

.. list-table::
   :header-rows: 1

   * - check
     - second route (489ca8f)
     - third route (c83a10c)
   * - ir, VDD / VSS
     - 28.0% / 27.5%
     - 1.60% / 1.49% (limit 2%)
   * - drc beyond stock classes (601 of 3,003 windows)
     - 1,459 (1,308 M6.W.2, 151 V7.M7.EN.1)
     - 0, with 986,837 markers in 18 stock classes
   * - clocks, port registers at SS
     - 94.9 ps, 7 of 483 over 50 ps
     - 39.0 ps, none over (TT 29.2, FF 25.2)
   * - clock pin slew at TT
     - 41.3 ps
     - 49.0 ps (limit 60)
   * - electrical, slew at SS
     - 358 pins, worst 2.84 ns (reset bypass muxes)
     - 333 pins, worst 0.646 ns (`wire10459/A`), no reset synchronizer pin
   * - setup, func SS
     - -243.6 ps, 228 endpoints
     - -224.5 ps, 199 endpoints (`u_fanout_south/row_rst_n` to slice 0 `rst_n`)
   * - output setup, func SS
     - -110 ps, 14 ports
     - -161.4 ps, 44 ports (`cap_out[101]`)
   * - hold, func FF
     - -75.9 ps, 218 endpoints
     - -158.4 ps, 309 endpoints (slice 0 `out_data[30]` into the south gather row)
   * - output hold, func FF
     - -48.3 ps, 27 ports
     - -70.6 ps, 31 ports (`scan_out[41]`)
   * - setup, shift SS
     - -3.26 ns from `rst_n`
     - -3.30 ns from `rst_n` to `u_reg_port/request`
   * - hold, shift SS
     - -157.8 ps
     - -136.8 ps


The drop now sits at the middle of slice 3 (0.6888 V on VDD), where each
slice's pins take its 58.67 mW, and the channel rows read at most 6.8 mV.
The gds/wires and gds/cells items of drc pass. The ir, drc and clocks checks
fail only on their stale rows in ``signoff/pending`` (``pcu_top:ir:drop/*``,
``pcu_top:drc:rule/M6.W.2``, ``pcu_top:drc:rule/V7.M7.EN.1``,
``pcu_top:clocks:port_skew/*``), under which nothing fails any more. Those rows
are gone now, so that slack and electrical are the open checks. The stock markers rose from
168,160 to 986,837, nearly all V7.M8.AUX.2 and V6.M7.AUX.2 in the new via
arrays.

The shift setup miss is not slew: with the scan_mode tree in place the path
from ``rst_n`` to ``u_reg_port/request`` takes 0.20 ns, and the miss is the 3.0 ns
shift input budget of ``rst_n`` plus the clock reference (1.09 ns) against the
SDC's 1 ns bound on the reset pins.

Setup into the slices and hold out of them both got worse, and for one
reason: after routing, the register taps arrive later against the slice taps
than the tree stage measured. The trim measures with placement parasitics
and M5 clock wires. The delay chain ahead of the register spine and the
spine itself now route around denser M5 to M7 straps: at FF the chain's six
stages take 458 ps to ``clktrunk_delay_6`` where the second route took 423, the
register spine after it 222 ps where it took 183, and the gather tap ``clktap_10`` gained a pad in the
final trim (the target rose 9.8 ps for ``clktap_9``, a tap without pads).
The south gather row's clock reads 0.761 ns at FF against 0.675 before, while
slice 0's clock pin stays at 0.25 ns.

Not done or not checked
=======================

* drc saw 601 of the die's 3,003 windows. The whole floorplanned grid was
  checked on M4 to M9 before the run, but not the whole routed GDS.
* The register-to-slice offset above is the main timing miss left. The trim
  should measure with global-route parasitics, or the tree stage should hold
  back an offset learnt from this run; either needs the tree stage and
  routing again (about 1 h 45 min at six threads), which did not fit.
* The final trim came out a little wider than the state after repair
  (-8.6 to +10.1 ps against -4.9 to +9.8 ps at SS), because raising the target
  for one late tap without pads moved every other tap at once.
* ``cap_out`` setup and ``cap_in`` and ``scan_out`` hold are the known capture-bus
  and feed-through misses; hold repair put two hold buffers on the ``env_ready``
  input, which costs 100 ps of its setup at the tree stage.
* 333 signal pins at SS are still over the 320 ps slew limit, on long
  capture-bus and repair nets.
* The shift-mode ``rst_n`` setup miss belongs to the constraints (above).
* The drop figures rest on the slice's measured power only; the slice's own
  drop (0.85%) comes on top, within the 3% in all.
* Only ir, drc, electrical, slack and clocks were judged. The workload power
  was computed for ir, but lvs, routing, power and the other checks were not
  run on this layout. The slice was rebuilt with its planned clock tree while
  this run went on, and ``signoff/pcu_top.toml`` now names that slice's ECO
  GDS; this run was judged with the second slice through ``-D slice``.


Fourth route, on the signed-off slice
=====================================

The tree stage, global and detailed routing and the finishing stages were run
again on the third route's placement, in ``build/pcu_top_v4``, with the
signed-off slice's views and its GDS, and with the trunk balanced to the
slice's mean register arrival that the views now give (407.2 ps at SS, 260.9
ps at FF; commit 312a468). Detailed routing took 65 minutes at eight threads and
converged to no violation. The slice taps ended 12 to 16 ps late at SS and 14
to 18 ps early at FF after the trim, since the slice's insertion scales from SS
to FF unlike the trunk's pads.

``signoff run signoff/pcu_top.toml -D work=build/pcu_top_v4 --only
slack,clocks,electrical,levels,ir`` (SIGNOFF PARTIAL, ten threads):

.. list-table::
   :header-rows: 1

   * - check
     - third route (second slice's views)
     - fourth route (signed-off slice)
   * - ir, VDD and VSS
     - 1.60% and 1.49%
     - 1.61% and 1.50%
   * - levels
     - not run
     - pass (the slice's sign-off says PASS)
   * - port registers at SS
     - 39.0 ps
     - 35.3 ps (clocks pass)
   * - setup, func SS
     - -224.5 ps, 199 endpoints
     - -215.5 ps, 153 endpoints, TNS -14.6 ns
   * - output setup, func SS
     - -161.4 ps, 44 ports
     - -132.6 ps, 46 ports
   * - hold, func FF
     - -158.4 ps, 309 endpoints
     - -141.7 ps, 332 endpoints
   * - output hold, func FF
     - -70.6 ps, 31 ports
     - -61.0 ps, 23 ports
   * - setup and hold, shift SS
     - -3.30 ns, -136.8 ps
     - -3.28 ns, -99.1 ps
   * - signal slew at SS
     - 333 pins, worst 0.646 ns
     - 347 pins, worst 0.65 ns

The misses have the causes of the third route. drc, lvs, routing, power and
the function checks were not run on this layout.
