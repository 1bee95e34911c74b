=====================================================
Top: routing ECO on the fifth route
=====================================================

After the swap-only ECO of the fifth route (``runs/top_fifth_route.rst``) the
top still missed setup by 71.3 ps at SS on 17 endpoints and hold by 3.0 ps at
FF, all on the capture bus's west port nets, had 170 pins over the 320 ps slew
limit, and missed shift hold by 71.0 ps at SS from ``rst_n``. None of these
yields to a Vt swap. This record covers the routing ECO
(``make top-eco-route``, ``flow/pcu_top/eco_route.tcl``), which adds and
removes cells on the routed base of the fifth route and routes only the nets
that changed, and the swap ECO run after it.

Cause on the capture bus
========================

The worst setup path at SS and the worst hold path at FF were read in a
separate openroad session on the base database, with the flow's extraction:

.. code-block:: text

     550.0 1433.5 v input external delay
       8.9 1442.4 v cap_in[84] (in)
      19.5 1461.9 v wire3388/Y (BUFx12f_ASAP7_75t_SL)
      79.7 1541.7 v place9540/A (BUFx3_ASAP7_75t_SL)       slew 241.4
      59.2 1600.9 v place9540/Y (BUFx3_ASAP7_75t_SL)
      19.0 1619.9 v wire10555/A (BUFx16f_ASAP7_75t_SL)
      35.7 1655.5 v wire10555/Y (BUFx16f_ASAP7_75t_SL)
      79.8 1735.4 v wire10554/A (BUFx16f_ASAP7_75t_SL)     slew 241.5
      54.2 1789.6 v wire10554/Y (BUFx16f_ASAP7_75t_SL)
      12.3 1801.9 v u_capture_west/q[84]$_DFF_P_/D
     -67.0   slack (VIOLATED)

The port sits at (0, 190.2) um and its register at (189.0, 189.3) um, both at
the height of the middle channel, but the repeaters that placement's repair
put on the net stand in the west edge strip: ``place9540`` at (1.4, 43.7) um
and ``wire10555`` at (9.6, 91.0) um. The net runs 146 um south on M3 and back,
and two of its wires take 80 ps each. The east side is alike: ``cap_out[74]``
passes ``place9028`` at (764, 299) um, 100 um north of its port. The channel
itself had room: its west part (x 12 to 189 um) held 99 um2 of cells on
1,769 um2 of rows.

The hold miss is the same bus from the other side. ``cap_in[116]`` reaches its
register through one repeater in 68 ps at FF, and the input's hold needs some
77 ps there, because the input delay is counted from the mean register
arrival, which is taken late for setup and early for hold.

Fix
===

The ECO takes out the repeaters between each capture port's own buffer and
the capture stage's first cell (the register's D pin for ``cap_in``, the
inverter behind the register for ``cap_out``) and places a new chain of
``BUFx4f_ASAP7_75t_L`` along the straight line, one buffer every 50 um, held
inside the middle channel. Then ``repair_design`` (10% slew margin),
``repair_timing`` for setup and hold (5 ps margins) and a chain of eight
``BUFx2_ASAP7_75t_R`` ahead of ``rst_n``'s fan-out run on the flow's
extraction, with placement estimates for the new and changed nets. The new
and resized cells are legalized with every other cell locked.

Only the nets without wires are routed: every other routed net is copied into
special wires that the router takes as fixed metal, with its own wire detached
and its guides put aside (``flow/common/held_route.tcl``). The router keeps its
first view of the database for its session, so a route that ends with
violations is written as it stands and routed again in a session of its own
(``flow/common/held_route_mend.tcl``), and the written route is checked in a
fresh session (``flow/common/route_check.tcl``), which lists each untouched net
that a marker names beside a routed one for the next attempt.

Three tool faults shaped the stage. With the incremental global route open,
``remove_buffers`` crashed the router (``GlobalRouter::removeNet``),
``insert_buffer`` crashed the legalizer (``Opendp::pointOffMacro``), and
``repair_design`` stopped on a three-pin net inside one routing cell:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_regfile/_607_/Y' and net 'u_regfile/_246_' at grid (373635, 3705):
   found route to 1 pins, expected 2

So the stage opens no incremental route. It estimates the changed nets from
placement and runs one global route for guides after legalization.

Run
===

The stage ran on the fifth route's base variant (``build/pcu_top_v5``, six
threads for the repair and first route, eight for the later attempts). The
stage's own figures, func at SS and FF, flow extraction for unchanged nets:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with the bus chains
     - repaired
   * - setup worst slack at SS
     - -67.0 ps
     - -48.7 ps
     - +5.3 ps
   * - hold worst slack at FF
     - -8.5 ps
     - -1.1 ps
     - +5.2 ps
   * - slew violations
     - 170
     - 164
     - 11

On the bus alone the chains gave +41.6 ps of setup (``cap_out[39]``) and
+78.9 ps on ``cap_in``, and +7.1 ps of hold. The repair found 231 slew
violations where the timing just before it counted 164, and an extraction of
the routed result later showed 45 drivers over the limit, setup -26.9 ps and
hold -12.5 ps. ``repair_design`` and ``repair_timing`` evidently estimate every
net again from placement, not only the changed ones, so the repair ran on
estimates throughout. The swap ECO below made up the difference.

The stage added 893 cells (817 bus buffers, 47 slew buffers, 6 setup
buffers, 14 hold buffers, the eight ``rst_n`` hold cells and one clone),
removed 640 and resized 148, and left 1,506 nets to route with 10,094 held.
Each attempt ran in a session of its own:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - router violations, first and last pass
     - fresh-session check: markers on routed nets
   * - 1 (stage, 8 passes)
     - 1,507
     - 819, 29 (shorts on M2 against held nets)
     - not run
   * - 2
     - 44
     - 94, 0
     - 195 (105 untouched nets named)
   * - 3
     - 217
     - 636, 0
     - 73
   * - 4
     - 75
     - 284, 0
     - 35
   * - 5
     - 51
     - 175, 0
     - 26, on 35 nets

The check after attempt 2 first listed only the untouched nets beside routed
ones, and missed markers between two nets that different attempts had routed,
since each attempt holds the earlier ones' nets. It was changed to list every
signal net of a marker on a routed net, and run again on the same database
(195 markers). Every attempt after that ended clean in the router and left
fewer markers on a fresh check, but each also made a few new corner spacings
against the nets it held. The series was stopped after attempt 5 for time, so
the route that goes on carries 26 markers on routed nets (15 M3 corner spacings
along the top edge of the middle channel, the rest M2 and M4 corner spacing
and end-of-line keep-out).

The make target runs the attempts and checks in a loop. In this run the loop
ran attempt 1, the first check and attempt 2; attempts 3 to 5 and their checks
ran outside make with the same scripts, after the check was changed as above.

Swap ECO after it
=================

``make top-eco`` took the routing ECO's final database and the flow's
extraction of it (``TOP_ECO_INPUT`` now defaults to the routing ECO). It
trimmed the clock taps on the new wires, gave the drivers of every net over
the slew limit their SLVT twin (``flow/pcu_top/slew_swaps.tcl``, new), and
then swapped setup and hold paths:

.. code-block:: text

   clock_vt_trim: 64 clock cells swapped in 7 steps
   eco_swap: 44 of 44 drivers of nets over the slew limit swapped to SLVT
   eco_swap: 9 cells swapped one Vt slower for hold
                                          before      after
   setup worst slack at slow (ps)          -26.2        2.3
   setup total negative slack             -261.5        0.0
   hold worst slack at fast (ps)           -12.3       -1.7
   hold total negative slack              -110.6       -1.7

Sign-off
========

``signoff run -j 8 signoff/pcu_top.toml -D work=build/pcu_top_v5 --out
build/signoff/top_v6 --record`` judged the swap ECO's database whole. Its
verdict is SIGNOFF FAIL with 25 checks passed. Slack failed also on the two
pending rows for setup and output setup, since nothing failed under them any
more; they are gone from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth route after the swap ECO alone
     - after the routing and swap ECOs
   * - setup at SS in func
     - -71.3 ps (17 endpoints)
     - +2.1 ps
   * - output setup at SS
     - -0.2 ps
     - met
   * - hold at FF in func
     - -3.0 ps
     - -1.7 ps (1 endpoint)
   * - shift setup and hold
     - +428.7 ps; -71.0 ps at SS from ``rst_n``
     - +423.6 ps; -2.3 ps at FF from ``reg_rst_n`` (2 endpoints)
   * - slew pins over 320 ps at SS
     - 170 (worst 565 ps)
     - 2 (``place8145/Y`` 349.9 ps, ``place8271/Y`` 322.3 ps)
   * - port registers at SS, TT, FF
     - 19.4, 7.0, 12.2 ps
     - 17.6, 7.0, 14.4 ps
   * - insertion, clock slew at TT
     - 828 ps, 25.5 ps
     - 816.0 ps, 24.0 ps
   * - drop VDD, VSS
     - 1.61%, 1.50%
     - 1.61%, 1.50%
   * - routing markers, deck markers beyond the stock classes
     - 0, 0
     - 26, 16
   * - power in the workload (estimate)
     - 485.4 mW
     - 484.1 mW
   * - SLVT share of the top's cells (``make targets``)
     - 18.2%
     - 16.4%

The routing check lists the 26 markers that the fresh-session check of
attempt 5 found, and the deck sees 16 of them (``M3.S.6``, ``M2.S.6``,
``M4.S.2``). The func hold miss is ``u_coef_loader/coef_data[12]`` into
``u_fanout_south/row_coef_data[12]``: one inverter, 46 ps at FF, against
67 ps between clock taps 4 and 5. The shift hold miss is ``reg_rst_n``, whose
input buffer is LVT; the swap ECO times ``func`` alone. Lvs, ir, clocks,
crossings, constrained, gatesim, mutants and the rest pass. On the same
database the gate-level reset check, the scan shift of all 68 chains and its
failing case, and ``make targets`` pass.

What failed or was not run
==========================

* The routing ECO repaired on placement estimates for every net, so its own
  figures (+5.3 and +5.2 ps) were far from the extraction's (-26.9 and
  -12.5 ps on the routed result, read in a separate openroad session); the swap
  ECO made up the difference.
* The route was stopped after five attempts with 26 markers left. A sixth
  attempt ran beside the sign-off on the fifth one's route, with every net
  that has metal within 0.5 um of a marker routed too (``CHECK_NEAR=0.5``,
  652 nets): the router went from 904 violations to 1 in eight passes, a
  seventh attempt routed the last two nets clean, and the fresh check then
  found 306 markers, 202 of them on routed nets, against 26 before. Routing
  more nets among held ones made more corners that the router could not see,
  so that result was dropped and ``CHECK_NEAR`` stays off in the stage.
* The fixes for the last misses (a larger driver or a buffer for the two slew
  pins, a slower input buffer on ``reg_rst_n``, a hold cell before
  ``row_coef_data[12]``) were not made.
* The typical corner of the stage's own timing was not read.

Route of every net
==================

The held route could not close its last markers: the router reports no
corner spacing against held metal, so each attempt among held nets made new
ones. Routing every net together removes the held metal altogether. A plain
``detailed_route`` in a fresh session on the fifth attempt's database, with
the 35 marker nets' wires taken off and nothing held, confirmed that the
router then routes every net anew: it assigned tracks to some 85,000 wires, as
in a first route, and its first pass would have taken about half an hour. That
trial was stopped, since the stage's own edits had to change first (below),
and the route of every net was put into the stage.

The stage (``flow/pcu_top/eco_route.tcl``, ``make top-eco-route``) now:

* upsizes, before any other edit, each buffer and inverter whose extracted
  slew at SS on the flow's parasitics exceeds 280 ps (``TOP_ECO_SLEW_UPSIZE``,
  seven eighths of the 320 ps limit) by two drive strengths in the same Vt.
  The flow's repair had sized these drivers on placement estimates; the
  fifth route's extraction put two over the limit and some forty within 40 ps
  of it, most of them broadcast buffers that reach two slices (a ``BUFx2`` on
  60 fF of wire). 217 drivers were upsized (280.3 to 534.9 ps before), 111 of
  them ``BUFx3`` to ``BUFx5`` in RVT;
* shares the 60 loads of the gather's load enable (``u_gather/place7675``,
  one ``BUFx16f`` over 72 ps of wire with 219 ps of slew at its far loads,
  the path from ``env_ready`` that flat timing misses) among three copies of
  that buffer, each at the centre of its loads (``TOP_ECO_SPLIT``);
* puts two hold cells on ``reg_rst_n`` as on ``rst_n`` (``TOP_ECO_RESET_HOLD``),
  for its 2.3 ps shift hold miss at FF;
* takes the wires and guides off every signal net after legalization and runs
  the flow's resistance-aware global route (10 congestion iterations) and
  one detailed route of all nets, 64 passes at most. The fresh-session check
  after it is kept for the record; further attempts, which hold the other
  nets, run only if the router ends with violations, and after such an
  attempt the check decides, as before.

The swap ECO may now take a hold cell two Vt steps (SLVT to RVT,
``TOP_ECO_HOLD_STEPS=2``): one step had left ``coef_data[12]`` into
``row_coef_data[12]`` 1.7 ps short on an inverter that had gone SLVT to LVT.
The slice keeps one step.

The stage ran on the fifth route's base (``build/pcu_top_v5``, eight
threads). Its own figures, func, flow extraction for unchanged nets and
placement estimates for the rest:

.. code-block:: text

                                       before bus chains   repaired
   setup worst slack at slow (ps)          -67.0      -40.4       15.3
   hold worst slack at fast (ps)            -8.5       -1.1        5.2
   slew violations                           170         13          0
   drivers upsized for slew: 217, split buffers: 3
   cells added 884, removed 640, moved or resized 223, nets changed 1642, nets routed 11592

With the upsizing, the bus chains left 13 slew violations where they had left
164. The global route had no overflow on any layer (477,597 um of wire, M6 at
5.7% and M7 at 1.1% of their resources). The detailed route took 64 minutes
at eight threads and converged:

.. code-block:: text

   3279  357  161  1  0

The fresh-session check on the whole die then read 119 markers (79 end-of-line
keep-outs, 15 metal spacings, 11 corner spacings, 9 end-of-line spacings and
5 minimum widths, 103 of them naming one net). The fifth attempt's check had
read 119 markers on the nets that its ECO had not touched, beside its 26 on
routed nets, and sign-off's routing check had listed none of those 119; only
18 of the new markers stand at the same place and of the same kind as one of
them. The check's count therefore says little on its own, and sign-off's
routing check judges the route (below).

``signoff run signoff/pcu_top.toml -D work=build/pcu_top_v5 -D variant=eco_route
--only routing`` (``build/signoff/s8_route_chk``) passed every rule of the
route: the only failing item was the pending row of the held route's
markers, with nothing left under it.

Swap ECO on the route of every net
----------------------------------

The route of every net routed the clock nets again too, and the slices' clock
pads came out late against the trunk's target: ``clktap_slice_5`` by 75.5 ps
at SS before the trim and 55.2 ps after it, ``clktap_slice_7`` by 71.9 and
60.7 ps. The swap ECO (``make top-eco``) read the flow's extraction of the
routing ECO:

.. code-block:: text

   clock_vt_trim: 72 clock cells swapped in 8 steps
   eco_swap: 23 of 25 drivers of nets over the slew limit swapped to SLVT
   eco_swap: 8 cells swapped to SLVT for setup in 1 rounds
   eco_swap: 5 cells swapped one Vt slower for hold
                                          before      after
   setup worst slack at slow (ps)          -42.5        4.6
   hold worst slack at fast (ps)           -46.6       -3.9

Its first run stopped in the slew swaps: one driver over the limit was a
slice's output pin (``g_slice[2].u_slice/scan_out[7]``), which has no twin and
no database instance under that name. The swaps now skip such a pin.

Sign-off's slack, electrical and clocks checks on that variant
(``build/signoff/s8_eco_timing``) agreed with the stage to the tenth of a
picosecond: hold -3.9 ps at FF in both modes on three scan-input and data
pins whose launching cells are RVT already, and six pins over 320 ps at SS
(worst ``u_gather/place7852/A``, 365.3 ps), each at the far end of a net of
about 200 um behind an SLVT driver, on the lower layers. Clocks passed.

Fix stage
---------

Neither miss yields to a swap, so a last stage adds cells
(``flow/pcu_top/eco_fix.tcl``, ``make top-eco-fix``), on the swap ECO's
database and extraction:

* each net with a load over 315 ps at SS (``TOP_FIX_SLEW_TARGET``; the flow's
  extraction and sign-off's agreed above) gets a ``BUFx4f`` that drives those
  loads, placed at the point of the net's own route, off the slices, whose
  distances to the driver and to the loads' centre are most nearly equal;
* each endpoint short of 2 ps of hold at FF gets a ``BUFx2`` RVT hold cell at
  its pin, where setup to it has 40 ps to spare at SS;
* the new cells are legalized with every other cell locked, and only their
  nets are routed, with every other net held; the fresh-session check decides
  whether another attempt routes the nets that its markers name.

A design-wide transition limit of 315 ps also listed 476 slice input pins,
whose Liberty view sets no limit and which sign-off does not judge; the stage
skips them. Its first pass failed to legalize because the filler cells were
taken out after the unchanged cells were locked; they now go first.

.. code-block:: text

                                        before      after
   setup worst slack at slow (ps)            4.6        6.0
   hold worst slack at fast (ps)            -3.9        2.4
   repeaters for slew 10, hold cells 7, nets routed 34
   attempt 1: router 70 -> 0 violations; fresh check: 4 markers on routed nets
              (end-of-line spacing on M4 between net8607 and the held net10262)
   attempt 2: those two nets routed; fresh check: 0 markers on routed nets

(The "after" column uses placement estimates for the 34 new and changed
nets.)

Whole sign-off of the fix stage
-------------------------------

``signoff run -j 8 signoff/pcu_top.toml -D work=build/pcu_top_v5 --out
build/signoff/top_v7 --record`` judged the fix stage's database (the top
that signs off now; flow of commit 12573a0, eight threads beside the top's
kit-update ECO and a CI run, 57 minutes, most of it the deck):
**SIGNOFF PASS pcu_top, 29 checks passed** (frozen, antenna, rebuilt and
faults do not apply to this configuration; record wrote its figures to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - held route and swap ECO (``top_v6``)
     - route of every net, swap ECO and fix stage (``top_v7``)
   * - setup at SS in func
     - +2.1 ps
     - +6.9 ps
   * - hold at FF in func and shift
     - -1.7 ps; -2.3 ps from ``reg_rst_n`` (misses)
     - +2.3 ps in both
   * - shift setup at SS
     - +423.6 ps
     - +410.4 ps
   * - slew pins over 320 ps at SS
     - 2 (worst 349.9 ps)
     - 0 (worst ``wire10184/A``, 314.9 ps)
   * - routing markers; deck markers beyond the stock classes
     - 26; 16
     - 0; 0 (985,487 stock markers in 601 of 3,003 windows)
   * - port registers at SS, TT, FF
     - 17.6, 7.0, 14.4 ps
     - 13.9, 10.1, 16.3 ps
   * - insertion at SS; clock slew at TT
     - 816.0 ps; 24.0 ps
     - 817.8 ps; 26.0 ps
   * - drop VDD, VSS
     - 1.61%, 1.50%
     - 1.61%, 1.50%
   * - power in the workload (estimate)
     - 484.1 mW
     - 484.3 mW

Lvs, clocks, crossings, constrained, sdc, exceptions, gatesim, rtl, equiv,
bench, coverage, mutants, levels and goals pass as before. The four pending
rows of the top were taken out ahead of the run, since nothing fails under
them any more.

What was not run here
---------------------

* The route of every net was run once, from the base; its repair still works
  on placement estimates for the changed nets, so the swap ECO and the fix
  stage make up the difference on the extraction (setup from -42.5 ps, hold
  from -46.6 ps before the swaps).
* The route of every net re-routed the clock nets, and the slices' clock
  pads stay up to 61 ps late against the trunk's target after the trim, as
  the fifth route's own wires left them (52 to 60 ps, ``doc/integration.rst``);
  the port registers and every timing check pass with it.
* The typical corner of the stages' own timing was not read; sign-off reads
  it.
