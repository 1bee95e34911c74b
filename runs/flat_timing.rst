============================
Flat timing of the first top
============================

``make flat-timing`` read the top's netlist and the slice's netlist as sign-off
wrote them (``build/signoff/top/layout/final.v`` and
``build/signoff/slice/layout/final.v``), linked the top with all eight slice
copies as netlists, and read the top's parasitics and the slice's once for
each copy (``read_spef -path``), at SS and FF in ``func`` and ``shift``, one
``sta`` session each. Every loaded net had its parasitics in all four runs. The
top is the one routed with the clock trunk on the second slice's views
(``top_second_route.rst``), and the slice is that second slice
(``slice_second_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - setup TNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold TNS (ps)
     - hold endpoints
   * - SS, func
     - -301.3
     - -47,138
     - 644
     - -101.9
     - -7,069
     - 256
   * - SS, shift
     - -3,144.7
     - -16,752
     - 6
     - -264.1
     - -7,678
     - 259
   * - FF, func
     - -154.9
     - -552
     - 14
     - -146.6
     - -28,933
     - 457
   * - FF, shift
     - -2,722.1
     - -14,977
     - 6
     - -241.2
     - -29,490
     - 460

Worst paths:

.. code-block:: text

   SS func setup  -301.3  u_fanout_south/row_coef_word[1] -> g_slice[3].u_slice/coef_word_q[1]
   SS func setup  -268.4  scan_in[30] -> g_slice[3].u_slice/u_filter.gen_lane[9].u_lane.sum_m1[4]
   SS func hold   -101.9  cap_in[103] -> u_capture_west/q[103]
   FF func hold   -146.6  bf_data[106] -> u_sequencer/beat_sample[106]
   SS shift setup -3144.7 rst_n -> u_reg_port/request

The shift setup misses are the reset pins through the synchronizers' bypass
muxes, whose ``scan_mode`` input has 1.6 to 2.8 ns of slew (the top's
sign-off shows the same). The setup misses in ``func`` are the coefficient
and scan paths from the south fan-out row into the far slices. The top's
sign-off, which times the slices by their Liberty views, has -243.6 ps on the
scan paths into slices 0 and 3 and does not show the coefficient paths among
its worst.

The hold misses at the input ports are larger here than in the top's own
sign-off run (``bf_data[106]`` to ``beat_sample[106]``: -146.6 ps flat, -37.5
ps there, at FF). The port budgets count from the mean clock arrival of the
registers, and the flat netlist takes that mean over the slices' 31,000
registers as well as the top's 1,300, so the input ports' minimum delay moves
with it. The hold misses from the slices' outputs into the gather rows
(-76 ps at FF in the top's sign-off) show in both.

Not run: typical corner, and the shift paths inside the slices beyond what
the same sessions time.

Third top route with the signed-off slice
=========================================

``make flat-timing FLAT_TOP_DIR=build/signoff/top_v3`` ran on the top's third
route (sign-off's netlist and extraction of ``build/signoff/top_v3``) with all
eight copies of the signed-off slice (``build/signoff/slice``), four threads,
12 minutes.

.. code-block:: text

   corner mode  setup WNS    setup TNS violating  hold WNS     hold TNS violating  result
   SS     func   check_setup finds unclocked registers or unconstrained endpoints
   SS     shift   -3177.0     -16897.6         6    -251.7     -15255.1       357  violated
   FF     func   check_setup finds unclocked registers or unconstrained endpoints
   FF     shift   -2739.6     -15051.9         6    -234.7     -51858.1       601  violated

Both ``func`` runs stopped at the script's own check, which fails on any
unconstrained endpoint: the 68 scan inputs that the ``func`` false path from
``scan_in`` (commit 93d1022) leaves without a check. CI's check accepts those
endpoints when they trace through buffers to a ``scan_in`` port; the flat
script does not yet, so ``func`` has no flat figure on these layouts. In
``shift`` the worst setup and hold paths start at ``rst_n`` (to
``u_reg_port/request`` and the reset synchronizers), the constraint misses of
the top's own sign-off. The top of this run was balanced to the second slice's
views, not to the signed-off slice's.

Fourth top route, with the scan inputs' cut accepted in func
============================================================

``make flat-timing FLAT_TOP_DIR=build/signoff/top_v4 FLAT_OUT=build/flat_v4
FLAT_THREADS=2`` ran on the top's fourth route (sign-off's netlist and
extraction of ``build/pcu_top_v4``, in ``build/signoff/top_v4``) with all
eight copies of the signed-off slice (``build/signoff/slice``, the ECO
variant), two threads, 14 minutes. The script was that of commit 07a0a1a and
the constraints those of commit aa00183, which changed ``shift`` only. Every
loaded net had its parasitics in all four runs (5,006 drivers without
parasitics, none of them loaded).

The ``func`` runs used to stop at the script's check_setup on the 68 scan
inputs. The script now traces each unconstrained endpoint back through
combinational cells and across the slice boundary to its start points. It
accepts the endpoint only if every start point is a port of ``FLAT_CUT_FROM``
(``scan_in*`` by default) and those ports start no timed path, and it lists
the accepted ones in ``cut_endpoints.txt`` of each run. Any other
unconstrained endpoint fails the run, and so does an input without a delay.
Both ``func`` runs accepted the SI pins of the first flop of every chain, 64
in the slices and 4 in the top, each from its own ``scan_in`` port:

.. code-block:: text

   FLAT-TIMING NOTE SS func: 68 endpoints from 68 ports of 'scan_in*' are cut, see build/flat_v4/SS_func/cut_endpoints.txt
   g_slice[0].u_slice/u_filter.gen_lane[0].u_lane.sum_m1[20]$_DFF_P_/SI  from scan_in[7]
   u_reg_port/u_core_reset_in_reg/meta$_DFF_P_/SI  from scan_in[67]

``make flat-timing-cut-test`` widens the ``func`` false path to
``cap_in[0]`` as well (``tests/cases/flat_timing_cut_capture.sed``) and runs
SS in ``func`` alone. On this layout it failed as intended, in 3 minutes:

.. code-block:: text

   endpoints left unconstrained by the cut from 'scan_in*': 68
   unconstrained endpoints with other start points: 1
    u_capture_west/q[0]$_DFF_P_/D  from cap_in[0]
   FLAT-TIMING FAIL SS func: 1 unconstrained endpoints start elsewhere than 'scan_in*' (see build/flat_v4/cut_test/SS_func/sta.log)

``make flat-timing-test``, the renamed slice copy, still fails as intended
on this layout, with 146 nets that lack parasitics in part.

The summary of the run (``build/flat_v4/summary.txt``), slack in ps:

.. code-block:: text

   corner mode  setup WNS    setup TNS violating  hold WNS     hold TNS violating  result
   SS     func     -279.4     -33929.2       395    -130.3      -8009.2       256  violated
   SS     shift     416.0          0.0         0    -193.5      -8477.2       261  violated
   FF     func     -164.4      -1449.8        38    -152.0     -41351.2       587  violated
   FF     shift     698.0          0.0         0    -187.9     -42168.1       600  violated

The worst path of each check:

.. code-block:: text

   SS func  setup  -279.4  u_fanout_south/row_coef_row[3] -> g_slice[3].u_slice/coef_row_q[3]
   SS func  hold   -130.3  cap_in[18] -> u_capture_west/q[18]
   SS shift setup  +416.0  u_reg_port/access_addr[2] -> u_reg_port/read_hold[8] (reg_clk to clk bound)
   SS shift hold   -193.5  rst_n -> u_core_reset_sync/meta
   FF func  setup  -164.4  u_capture_east/q[101] -> cap_out[101]
   FF func  hold   -152.0  g_slice[1].u_slice/u_filter.u_fifo.out_data[25] -> u_gather_south/slot_data[57]
   FF shift setup  +698.0  u_reg_port/access_addr[2] -> u_regfile/zone_set[0] (reg_clk to clk bound)
   FF shift hold   -187.9  rst_n -> u_core_reset_sync/meta

Against the previous section, on the third route:

.. list-table::
   :header-rows: 1

   * - check
     - third route (ps)
     - fourth route (ps)
   * - setup, SS func
     - stopped at check_setup
     - -279.4
   * - hold, SS func
     - stopped at check_setup
     - -130.3
   * - setup, FF func
     - stopped at check_setup
     - -164.4
   * - hold, FF func
     - stopped at check_setup
     - -152.0
   * - setup, SS shift
     - -3,177.0
     - +416.0
   * - hold, SS shift
     - -251.7
     - -193.5
   * - setup, FF shift
     - -2,739.6
     - +698.0
   * - hold, FF shift
     - -234.7
     - -187.9

The worst ``func`` setup path launches from a south fan-out register clocked
at 1,098.7 ps and ends in slice 3 at a register clocked at 824.5 ps. On the
way, ``place8113`` (``BUFx2``) drives 70.2 fF with 444 ps of slew, and that
stage and the next take 568 ps. The top's own sign-off, with the slices as
Liberty views, puts its worst path at -215.5 ps from
``u_gather_north/slot_full[3]`` into slice 7. The flat run has that path at
-269.4 ps, ending on ``u_filter.u_fifo.count[2]`` inside the slice, so the
view is 54 ps optimistic there.

The port budgets count from the mean clock arrival, and the flat run takes
that mean over the slices' registers as well. Its reference is a slice
register clocked at 848.5 ps at SS and 630.7 ps at FF, where the top's own
sign-off uses a top register at 1,068.7 ps and 749.0 ps. Every port delay
therefore starts 220 ps earlier at SS and 118 ps earlier at FF, which makes
input hold and output setup worse. The FF ``func`` setup miss on
``cap_out[101]`` is -46.0 ps in the top's own sign-off with the same arrival
at the port (1,215.1 ps), and the ``cap_in`` hold misses at SS do not show
there at all. The FF hold misses from the slices' output FIFOs into the south
gather row are 10 ps worse than in the top's own sign-off (-141.7 ps).

In ``shift`` the reset pins' setup misses are gone, because commit aa00183
cuts each reset pin into the other clock. The hold misses from ``rst_n`` into
the reset synchronizers remain, and the earlier reference adds to them. This
route was built before that commit let the flow's hold repair see those pins.

All four runs fail on slack, as the top's own sign-off does. Not run: the
typical corner. In ``func`` the paths from ``scan_in`` are cut and so not
timed, and ``shift`` times them.

Fifth top route
===============

`make flat-timing FLAT_TOP_DIR=build/signoff/top_v5 FLAT_OUT=build/flat_v5
FLAT_THREADS=3` timed the fifth top route after its swap ECO (sign-off's
netlist and extraction in ``build/signoff/top_v5``) with all eight copies of
the signed-off slice, on the constraints of commit e75543a. Every net had its
parasitics, and both ``func`` runs accepted exactly the 68 ``scan_in``
endpoints.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - fourth route, setup and hold (ps)
   * - SS func
     - -112.3 (101 endpoints, TNS -2.65 ns)
     - +19.5
     - -279.4, -130.3
   * - SS shift
     - +428.7
     - -45.0 (``rst_n`` into ``u_core_reset_sync/meta``)
     - +416.0, -193.5
   * - FF func
     - +20.4
     - +2.5
     - -164.4, -152.0
   * - FF shift
     - +705.2
     - -56.2 (``rst_n``, 2 endpoints)
     - +698.0, -187.9

FF ``func`` is met. The worst SS ``func`` path runs from
``u_fanout_south/row_coef_row[2]`` (clock at 868.0 ps) into
``g_slice[3].u_slice/coef_row_q[2]`` (clock at 814.2 ps), through
``place8171`` (``BUFx3``), which drives 83.6 fF with 323 ps of slew. The next
ones are the capture bus's west port nets (``cap_in[84]``, -110.5 ps), which
the top's own sign-off puts at -71.3 ps. The flat run's port budgets count
from the mean arrival over the slices' registers as well, 919.2 ps at SS.
The ``rst_n`` hold misses are the ones in the top's sign-off; the routing ECO
that adds their hold chain has not come through. The typical corner was not
run.

Fifth top route after the routing and swap ECOs
===============================================

``make flat-timing FLAT_TOP_DIR=build/signoff/top_v6 FLAT_OUT=build/flat_v6
FLAT_THREADS=3`` timed the top after its routing ECO and the swap ECO that
follows it (``runs/top_eco_route.rst``, sign-off's netlist and extraction in
``build/signoff/top_v6``) with all eight copies of the signed-off slice. Both
``func`` runs accepted exactly the 68 ``scan_in`` endpoints.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - before the routing ECO, setup and hold (ps)
   * - SS func
     - -39.8 (55 endpoints, TNS -0.92 ns)
     - +13.0
     - -112.3, +19.5
   * - SS shift
     - +423.6
     - +7.1
     - +428.7, -45.0
   * - FF func
     - +104.5
     - -1.7 (1 endpoint)
     - +20.4, +2.5
   * - FF shift
     - +703.9
     - -2.3 (``reg_rst_n``, 2 endpoints)
     - +705.2, -56.2

The capture bus and the broadcast net into slice 3 are off the list, and
``rst_n``'s hold chain has closed its shift hold. Every SS ``func`` miss now
starts at ``env_ready``, runs through the gather's load-enable tree
(``u_gather/place7675``, 30 loads, 44.7 fF) and ends on ``u_gather/env_data``:

.. code-block:: text

     909.0  909.0   clock network delay (propagated)
     500.0 1409.0 ^ input external delay
      23.0 1459.4 ^ u_gather/hold14998/Y (BUFx12f_ASAP7_75t_SL)
      53.1 1528.6 v u_gather/_563_/Y (OR5x2_ASAP7_75t_SL)
      28.6 1615.5 v u_gather/place7675/Y (BUFx16f_ASAP7_75t_SL)
     120.4 1736.0 ^ u_gather/_954_/Y (NAND2x1_ASAP7_75t_R)
           1759.5 ^ u_gather/env_data[49]$_DFFE_PP_/D
     774.2 1774.2   clock network delay (propagated)
     -39.8   slack (VIOLATED)

The top's own sign-off meets these paths, since it counts the port budget
from the mean register arrival of the top alone; the flat run counts it from
the mean over the slices' registers as well, 909.0 ps at SS, 135 ps after this
register's clock. The two hold misses are the top's own (see its pending
rows). The typical corner was not run.

Top after the route of every net and the fix stage
==================================================

`make flat-timing FLAT_TOP_DIR=build/signoff/top_v7 FLAT_SLICE_DIR=build/signoff/slice
FLAT_OUT=build/flat_v7 FLAT_THREADS=3` timed the top that signs off (the fix
stage's database, sign-off's extraction) with all eight copies of the signed-off
slice:

.. code-block:: text

   FF     func      115.9          0.0         0       2.3          0.0         0  met
   FF     shift     696.3          0.0         0       2.3          0.0         0  met
   SS     func      -41.1       -944.8        54       4.7          0.0         0  violated
   SS     shift     410.4          0.0         0       4.7          0.0         0  met
   FLAT-TIMING FAIL 1 of 4 corner and mode runs failed

Hold is met at both corners in both modes, where the fifth route's held
version missed it by 1.7 and 2.3 ps. The one miss left is setup at SS in
``func`` from ``env_ready``, now through another of the gather's load-enable
buffers (``u_gather/place7678``, 23 loads; the routing ECO split
``place7675`` alone):

.. code-block:: text

     917.6  917.6   clock network delay (propagated)
     500.0 1417.6 ^ input external delay
      49.6 1632.8 v u_gather/place7678/Y (BUFx16f_ASAP7_75t_SL)
      94.3 1727.1 ^ u_gather/_928_/Y (NAND2x2_ASAP7_75t_SL)
           1754.9 ^ u_gather/env_last$_SDFFE_PN0P_/D
     770.3 1770.3   clock network delay (propagated)
     -41.1   slack (VIOLATED)

As before, the top's own sign-off meets these paths (+6.9 ps worst), because
it counts the 500 ps input budget from the mean register arrival of the top
alone (817.8 ps at SS), and the flat run from the mean over the slices'
registers as well (917.6 ps), 147 ps after this register's clock. The
typical corner was not run.

After the kit update
====================

``make flat-timing-eco`` (new) times the kit-update ECO's netlists of both
levels with sign-off's extraction on the updated rules. On the top's last fix
stage (``build/signoff/top_eco``) with all eight copies of the slice's ECO
(``build/signoff/slice_eco_release``), in ``build/flat_eco``:

.. code-block:: text

   SS     func      -62.3      -1457.5        73       3.5          0.0         0  violated
   SS     shift     397.6          0.0         0       3.5          0.0         0  met
   FF     func      112.6          0.0         0       5.6          0.0         0  met
   FF     shift     688.7          0.0         0       5.6          0.0         0  met

The paths and their cause are in ``runs/top_kit_eco.rst``. The typical
corner was not run.

After the kit update: closing stage and swap round
==================================================

The kit-update ECO got two more stages for these misses
(``runs/top_kit_eco.rst``): a closing stage that gives 20 slice inputs with
slow edges a repeater of their own and moves the gather's four load-enable
buffers to their loads, and a swap round that judges the core inputs'
budgets from the flat run's later reference. ``make flat-timing-eco`` with
the slice's kit-update ECO (``build/signoff/slice_eco_release``):

.. code-block:: text

   closing stage (build/signoff/top_eco_close, build/flat_eco_close)
   SS     func       -2.2         -2.8         2       1.4          0.0         0  violated
   SS     shift     397.9          0.0         0       1.4          0.0         0  met
   FF     func      175.6          0.0         0       5.2          0.0         0  met
   FF     shift     688.8          0.0         0       5.2          0.0         0  met

   swap round (build/signoff/top_eco_flat, build/flat_eco_flat)
   SS     func        7.0          0.0         0       1.4          0.0         0  met
   SS     shift     397.9          0.0         0       1.4          0.0         0  met
   FF     func      175.6          0.0         0       5.2          0.0         0  met
   FF     shift     688.8          0.0         0       5.2          0.0         0  met

So after the kit update flat timing passes at SS and FF in both modes
(worst setup +7.0 ps at SS in ``func``, on ``cap_in[46]``; worst hold
+1.4 ps at SS). The typical corner was not run.

The frozen top's miss has the same two causes. Its ``env_ready`` paths run
through the same load-enable buffers, which stand 47 um below their driver
and loads in the frozen top as well (``u_gather/place7678`` at 383.0,
330.8 um since ``3_place.odb``, its loads at y = 376 to 381 um), and the flat
run counts the input budget from a later reference. The frozen top is not
changed again here, since it is the start of the kit-update ECO and its
sign-off stands; its flat miss (-41.1 ps) stays open.

A closing stage on the frozen top
=================================

The third attempt at the frozen top's miss ran the kit-update ECO's closing
stage, with the same settings, on the frozen top's fix stage as a variant of
its own (``make top-eco-close``, ``flow/pcu_top/eco.mk``, variant
``eco_close``; the stage as committed with this record, on commit
569234b). The kit-update ECO
starts from the fix stage, so the variant was not to replace the frozen top
that the ECO and the hand-off views take; it was to show whether the same
changes close flat timing at freeze. The stage planned 9 repeaters at slice
inputs with slow edges and little slack in the top's view, and moved two of
the gather's load-enable buffers to their loads::

   [INFO FLW-0988] eco_fix: u_gather/place7675 moved from 383.1 332.1 um to its 3 loads at 376.1 377.7 um (24.5 ps at SS)
   [INFO FLW-0988] eco_fix: u_gather/place7678 moved from 383.0 330.8 um to its 23 loads at 384.2 379.2 um (5.9 ps at SS)
   setup worst slack at slow (ps)            5.9       34.1

Its nets did not route clean among the held ones. The first attempt's
router left one violation, and the fresh checks after the nine further
attempts found 7, 4, 1, 3, 21, 17, 16, 28 and 8 markers on routed nets,
around the moved buffers in ``u_gather``, while the nets that each attempt
routed grew from 21 to 138; the stage stopped at its limit of ten attempts
after 72 minutes at four threads::

   the routed nets still break rules after 10 attempts, see build/pcu_top/logs/asap7/pcu_top/eco_close/5_mend_10.log

To see what the changes are worth, the last attempt's database, markers and
all, was extracted with the flow's rules (``eco/extract_spef.tcl``), written
as a netlist (``scripts/write_netlist.tcl``) and timed flat at SS in
``func`` alone with ``scripts/flat_timing.tcl`` and the signed-off slice
(``build/signoff/slice``), the same SPEF standing for both corners::

   SS     func       -2.7         -3.2         2       4.6          0.0         0  violated

     914.5  914.5   clock network delay (propagated)
     500.0 1414.5 ^ input external delay
      73.1 1632.7 v u_gather/place7676/Y (BUFx3_ASAP7_75t_L)
           ...    ^ u_gather/pair[1]$_SDFFE_PN0P_/D
     770.2 1770.2   clock network delay (propagated)
      -2.7   slack (VIOLATED)

So the moves take the miss from -41.1 ps on 54 endpoints to -2.7 ps on two,
``u_gather/pair[1]`` and ``pair[0]`` behind ``place7676``, the load-enable
buffer that the stage left in place, since its paths had more than 40 ps to
spare in the top's own view. That figure rests on a database that does not
route clean and on the flow's extraction, not sign-off's, and the other
corner and mode were not run. Three attempts (the routing ECO, the fix stage
and this closing stage) have not closed flat timing at freeze; the miss
stays open at -41.1 ps on the top that signs off, with its cause as above.

The top rebuilt from an empty folder
====================================

The committed make files do not build the top above (``runs/top_rebuild.rst``).
The top that they build from an empty folder, closed by four more stages after
its fix stage, the last of them a swap round that flat timing drives, passes
flat timing at freeze. ``make flat-timing FLAT_THREADS=3`` in that checkout
(commit 3e5dc62; sign-off's netlist and extraction of the flat swap round in
``build/signoff/top``, the signed-off slice in ``build/signoff/slice``), in
``build/flat``:

.. code-block:: text

   SS     func        8.5          0.0         0      26.4          0.0         0  met
   SS     shift     465.6          0.0         0      26.4          0.0         0  met
   FF     func      167.7          0.0         0       0.4          0.0         0  met
   FF     shift     728.4          0.0         0       0.4          0.0         0  met
   FLAT-TIMING PASS

The figures equal those with the flow's own extraction, to the tenth of a
picosecond. The worst setup path at SS is a capture-bus input,
``cap_in[32]`` into ``u_capture_west/q[32]``; the worst hold path at FF runs
from ``u_fanout_north/row_sample[27]`` into slice 5's input registers, 0.4 ps
clear.
The typical corner was not run. The attempts at the kept top's miss above
(the routing ECO, its fix stage and ``make top-eco-close``) stay recorded as
they were; they were not repeated on the rebuilt top.

The top rebuilt from an empty folder, after the kit update
===========================================================

The same top after its kit-update ECO (``kit_eco_flat``,
``runs/top_rebuild.rst``). ``make flat-timing-eco`` in that checkout (commit
0fceaa5; sign-off's netlist and extraction on the updated rules in
``build/signoff/top_eco`` and ``build/signoff/slice_eco``, the updated
kit's views), in ``build/flat_eco``:

.. code-block:: text

   SS     func       12.7          0.0         0      27.9          0.0         0  met
   SS     shift     451.2          0.0         0      27.9          0.0         0  met
   FF     func      180.2          0.0         0       3.2          0.0         0  met
   FF     shift     719.1          0.0         0       3.2          0.0         0  met
   FLAT-TIMING PASS

The worst setup path at SS runs from ``u_fanout_north/row_coef_set[1]`` into
slice 6's ``coef_set_q[1]``; the worst hold path at FF is the top's own,
``u_fanout_south/row_zone_end`` into the scan input of ``row_index[2]``, as in
the top's sign-off (+3.2 ps). The figures equal those with the flow's
extraction (``build/flat_kit_early2``). On the route of every net before the
last five stages the same check had missed setup at SS by 21.0 ps
(``runs/top_rebuild.rst``). The typical corner was not run.
