=====================
Top: kit-update ECO
=====================

The kit update raises M1 to M4 wire capacitance by 12% and bans the SLVT
flip-flops, ``XOR2xp5`` and ``XNOR2xp5``. The top holds eight copies of the
slice, which its own ECO has re-closed (``build/pcu_slice_kit_eco``), and some
5,000 cells of its own, which this ECO re-closes on the top's routed database.
The frozen top is not final yet, so this run took the current best one, the
fifth route after its swap-only ECO
(``build/pcu_top_v5/results/asap7/pcu_top/eco/6_final.odb``), to prove the
stage and to measure what the kit update breaks at the top.

The stage is ``make top-kit-eco`` (``eco/top_eco.mk``). It writes the flow work
area ``build/pcu_top_kit_eco``, variant ``kit_eco``, on the updated platform
copy ``build/platform_eco/asap7``, with the kit-ECO slice's timing views and
GDS for the slices. The frozen top comes in as ``TOP_KIT_ECO_START``, by
default ``$(TOP_FINAL_RESULTS)/6_final.odb`` by its absolute path, so make
never rebuilds it. This run was made with::

   make TOP_WORK=build/pcu_top_v5 TOP_KIT_ECO_BUFFERS=0 -o ... top-kit-eco

where the ``-o`` flags are the three that keep make off the top's placement
and GDS and the frozen slice's GDS. Its steps:

#. ``eco/extract_spef.tcl`` extracts the frozen wires with the updated rules,
   in a session of its own (``frozen_kit.spef``).
#. The frozen top is timed in ``func`` and ``shift`` at SS and FF on that
   SPEF (``eco/slice_kit_eco_timing.tcl``, ``timing_before_*.rpt``).
#. ``eco/top_kit_eco.tcl`` reads the frozen top in ``func``. Every banned
   instance is swapped (an SLVT flop for its LVT twin, ``XOR2xp5`` and
   ``XNOR2xp5`` for the x1 cell). The driver of each net over its slew or
   capacitance limit goes to SLVT, then the gates of the worst setup path and
   of every other failing endpoint at SS go to SLVT unless their hold slack is
   under 10 ps, and hold paths get slower Vt where setup allows. Where no swap
   mends, a hold cell or a slew buffer is planned (``TOP_KIT_ECO_BUFFERS``
   caps them), placed with every unchanged cell locked, and its nets are routed
   by ``held_route::route`` with every other net held as fixed metal. The
   procedures that the slice's ECO script also has are copied into
   ``eco/kit_eco_procs.tcl``.
#. ORFS ``do-finish`` and ``do-gds`` write ``6_final`` with the updated
   rules' extraction, and the stage times both modes again and counts banned
   instances (``make count-banned`` with ``COUNT_TOP_DB``).

What the kit update breaks
==========================

The top's stage timing of the frozen database, before and after the
extraction with the updated rules, in ``func`` at SS. The first column is the
fifth route's own record (sign-off on the kit's rules, swap ECO variant).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, kit rules (sign-off)
     - frozen, updated rules (stage)
   * - setup at SS, func
     - -71.3 ps, 17 endpoints, TNS -0.245 ns
     - -90.2 ps, 48 endpoints, TNS -0.746 ns
   * - hold at FF, func
     - -3.0 ps, 2 endpoints
     - -0.3 ps, 1 endpoint
   * - hold at SS, shift
     - -71.0 ps (``rst_n``)
     - -70.1 ps (``rst_n``), FF -64.3 ps
   * - slew at SS (limit 320 ps)
     - 170 pins, worst 565 ps
     - 244 pins, worst 631 ps
   * - SLVT flip-flops
     - 29
     - 29

The worst paths did not change. Of the ten worst setup endpoints, nine are
on the capture bus, ``cap_in`` into ``u_capture_west`` (the port nets run
some 190 um through repeaters that are SLVT already) and the east stage's
outputs to ``cap_out``, and one is a gather register
(``u_gather/env_data[9]``, -31.3 ps). Of the 29 SLVT flops, 22 are in
``u_capture_east`` (``u_capture_east/q[74]`` is an ``SDFHx1_ASAP7_75t_SL``),
5 in ``u_gather_south`` and one each in ``u_fanout_south`` and
``u_sequencer``. The frozen top has no ``XOR2xp5`` or ``XNOR2xp5``.

Fix
===

.. code-block:: text

   [INFO FLW-0971] kit eco: banned instances swapped: {SLVT flip-flops} 29 XOR2xp5 0 XNOR2xp5 0
   [INFO FLW-0972] kit eco: 209 drivers swapped to SLVT for slew and capacitance
   [INFO FLW-0962] kit eco: 0 cells swapped to SLVT for setup in 0 rounds, 0 kept for hold
   [INFO FLW-0974] kit eco: 92 gates of the other failing endpoints swapped to SLVT in 1 passes
   [INFO FLW-0963] kit eco: 0 cells swapped one Vt slower for hold in 0 rounds

The flop swaps cost the east stage's outputs 16 ps (``cap_out[74]`` from -28.2
to -44.4 ps) and raised the failing endpoints from 48 to 50. The worst setup
path has no gate left to swap, so the slice's path-by-path repair stops at
once, and the stage goes on to every other failing endpoint, whose 92 swaps
took 22 endpoints out. The driver swaps took the slew misses from 244 to 66.
The one hold miss (``cap_in[99]``, -0.3 ps at FF) has no gate with setup
to spare for a slower Vt, so it needs the hold cell of the buffered variant.

Buffers did not come through. With 61 slew buffers and one hold cell, the
held route routed 240 nets with 11,170 held. Its first pass took 20 minutes
on three threads (a pass covers the whole 768 x 384 um die), and it then
sat at seven M2 shorts from the 5th to the 16th iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 254.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer          M2
   Short                7

The run was stopped after 55 minutes, since the stage fails on any violation left
and the router would have run the remaining iterations on the same seven.
The run that went to GDS therefore sets ``TOP_KIT_ECO_BUFFERS=0`` and
keeps to swaps, so no wire moved. An earlier try with 40 buffers and without
the endpoint swaps was stopped in its second iteration when the script
changed.

One trap came up on the way: after some hundred ``replace_cell`` swaps, the
incremental ``worst_slack`` read -1,691.6 ps at SS and -1,333.0 ps of setup
at FF, while ``report_checks`` and a fresh session on the written database
read -90.2 and +17.4 ps. ``figures`` now calls ``sta::find_timing
-full_update`` first.

Results
=======

The ECO's own report (``kit_eco.rpt``, ``func``, two corners in one
session):

.. code-block:: text

                                            before   unbanned    swapped      after
   setup worst slack at SS (ps)              -90.2      -90.2      -90.2      -90.2
   setup total negative slack (ps)          -745.7     -854.1     -622.6     -622.6
   setup violating endpoints                    48         50         28         28
   hold worst slack at FF (ps)                -0.3       -0.3       -0.3       -0.3
   max slew violations                         244        244         66         66

``signoff run -j 3 signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 --out
build/signoff/top_kit_eco_h2 --only slack,electrical,clocks,routing,frozen``
judged the ECO's database on the updated kit. It passed ``frozen``,
``clocks`` and ``routing`` and failed ``slack`` and ``electrical``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 73 s
   FAIL  electrical   7 of 13 items passed, 142 s
           fail slew/func/SS: 66 pins over; worst u_capture_west/q[98]$_DFF_P_/D 0.6311 ns (at most 0.32), ...
   FAIL  slack        23 of 30 items passed, 142 s
           fail setup/func/SS: -0.090276 ns (at least 0), cap_in[84] to u_capture_west/q[84]$_DFF_P_/D; 21 of 3441 endpoints miss, by 0.4146 ns in all
           fail output_setup/func/SS: -0.044309 ns (at least 0), u_capture_east/q[74]$_DFF_P_/QN to cap_out[74]; 7 of 307 endpoints miss, by 0.2088 ns in all
           fail hold/func/FF: -0.001019 ns (at least 0), cap_in[99] to u_capture_west/q[99]$_DFF_P_/D; 1 of 3399 endpoints miss, by 0.001019 ns in all
           fail hold/shift/SS: -0.070024 ns (at least 0), rst_n to u_core_reset_sync/meta$_DFF_P_/D; 1 of 3469 endpoints miss, by 0.07002 ns in all
   PASS  clocks       16 of 16 items passed, 331 s
   PASS  routing      6 of 6 items passed, 561 s
   SIGNOFF FAIL pcu_top_eco (not signed off): 3 passed; failed: slack, electrical

The frozen top was judged with the same configuration on the updated kit
(``-D work=build/pcu_top_v5 -D variant=eco --out
build/signoff/top_kit_eco_frozen --only slack,electrical``), and
``signoff run ... --only faults`` (``build/signoff/top_kit_eco_faults``)
passed: the count passes on a clean copy and fails once
``tests/cases/banned_flop_in_eco.tcl`` has made ``core_rst_n`` an
``SDFHx1_ASAP7_75t_SL``. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, updated rules
     - ECO, updated rules
   * - setup at SS, func
     - -90.3 ps, 31 endpoints, 0.516 ns in all
     - -90.3 ps, 21 endpoints, 0.415 ns in all
   * - setup at TT, func
     - -25.2 ps, 1 endpoint
     - -25.2 ps, 1 endpoint
   * - output setup at SS, func
     - -28.1 ps, 17 ports, 0.231 ns in all
     - -44.3 ps, 7 ports, 0.209 ns in all
   * - hold at FF, func
     - -1.0 ps, 1 endpoint
     - -1.0 ps, 1 endpoint
   * - hold at SS, shift
     - -70.0 ps (``rst_n``)
     - -70.0 ps (``rst_n``)
   * - slew at SS (limit 320 ps)
     - 244 pins, worst 631.1 ps
     - 66 pins, worst 631.1 ps
   * - slew at TT and FF
     - 16 and 13 pins
     - 13 and 13 pins
   * - clock latency and skew at SS
     - -
     - 831.3 ps, 29.5 ps
   * - port register skew
     - -
     - 16.1 ps
   * - SLVT share (``make targets-top``)
     - 18.2% (1,956 of 10,733)
     - 20.8% (2,228 of 10,733)
   * - banned instances at the top
     - 29 SLVT flops
     - 0

The stage's own timing (``make top-kit-eco-timing``, two corners in one
session) reads the same setup and slew, and in ``shift`` the same hold
(-70.1 ps at SS, -64.3 ps at FF) before and after, since no swap touched the
reset pin's path. The final report's drop is 0.74% on VDD and 0.77% on VSS.

Changed instances
=================

Sign-off's ``frozen`` check keeps logic, ports, pins, pin order, outline and
the clock tree against the frozen top, and all six held. By cause, from the
stage's report:

.. list-table::
   :header-rows: 1

   * - kind
     - banned swap
     - slew
     - setup
     - hold
     - total
   * - added
     - 0
     - 0
     - 0
     - 0
     - 0
   * - removed
     - 0
     - 0
     - 0
     - 0
     - 0
   * - resized (Vt swaps)
     - 29 (SLVT to LVT)
     - 209 (to SLVT)
     - 92 (to SLVT)
     - 0
     - 330
   * - moved
     - 0
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 0
     - 0
     - 0
     - 0
     - 0

``make top-kit-eco-count`` (``make count-banned`` with ``COUNT_TOP_DB`` on
the ECO's database and ``COUNT_SLICE_DB`` on the kit-ECO slice) found no
banned instance at either level:

.. code-block:: text

   banned instances in pcu_top (build/pcu_top_kit_eco/results/asap7/pcu_top/kit_eco/6_final.odb), 157329 instances read
   SLVT flip-flops  | DFF*_ASAP7_75t_SL DFH*_ASAP7_75t_SL SDF*_ASAP7_75t_SL    | 0
   XOR2xp5          | XOR2xp5_ASAP7_75t_*                                      | 0
   XNOR2xp5         | XNOR2xp5_ASAP7_75t_*                                     | 0
   PASS pcu_top: no banned instance

On the top after its routing and swap ECOs
==========================================

The frozen top changed once the routing ECO came through
(``runs/top_eco_route.rst``): its capture bus runs through new chains along the
middle channel and ``rst_n`` has its hold chain. ``make top-kit-eco`` ran again
on that top (``TOP_WORK=build/pcu_top_v5``, flow of commit 0f8637f, four
threads, swaps alone with ``TOP_KIT_ECO_BUFFERS=0``). A first pass also ran the
top's clock tap trim ahead of the repair. It moved one slice pad
(``clkpad_clktap_slice_1_2``) to SLVT and changed no slack, and sign-off's
``frozen`` check then failed on the clock tree, so the trim is off by default
and the stage ran again without it.

.. code-block:: text

                                         before   unbanned    swapped      after
   setup worst slack at SS (ps)              -30.5      -30.2      -13.9      -13.9
   setup violating endpoints                     7          8          2          2
   hold worst slack at FF (ps)                 0.2        0.2        0.2        0.2
   max slew violations                          39         39         10         10
   banned instances found: SLVT flip-flops 29, XOR2xp5 0, XNOR2xp5 0
   changed instances: resized 86 (banned 29, slew 32, setup 25), nothing added, removed or moved

``signoff run -j 4 signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 --only
slack,electrical,clocks,frozen,routing,ir,goals,faults --out
build/signoff/top_eco_v6`` judged it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - FAIL: setup -13.9 ps at SS in func (``u_gather_south/slot_data[10]`` into ``u_gather/env_data[10]``, 2 endpoints); hold -1.7 ps at FF in shift from ``reg_rst_n``; hold in func +0.2 ps at FF
   * - electrical
     - FAIL: 10 pins over 320 ps at SS (worst ``place8145/Y``, 385.9 ps), 2 at TT and 1 at FF
   * - frozen, clocks
     - PASS: 86 cells resized, nothing added, removed or moved; port registers within 15.4 ps, insertion 819.5 ps
   * - routing
     - FAIL: the frozen top's 26 markers (``runs/top_eco_route.rst``), since this stage routes nothing
   * - ir, faults
     - PASS: drop 1.61%; the zero-banned count passes on the database and fails on a planted SLVT flop
   * - goals
     - ERROR in this partial run: the bench and placement checks that measure its figures were left out

The setup miss ends on the gather's output register, whose path is all SLVT
after the swaps, and the slew misses are the broadcast buffers that the frozen
top already has near the limit (``place8145/Y`` at 349.9 ps there), now with
12% more wire capacitance. Both need new cells, and the stage's buffered
route has not been brought to the routing ECO's attempts in fresh sessions.

On the frozen top after the route of every net and the fix stage
=================================================================

The frozen top changed again (``runs/top_eco_route.rst``, "Route of every
net" and "Fix stage"): every signal net was routed anew, 217 drivers were
upsized, and the fix stage added ten repeaters and seven hold cells. ``make
top-kit-eco`` ran on it (``TOP_WORK=build/pcu_top_v5``, four threads, swaps
alone in the stage itself). Its own figures, func, with the frozen wires
extracted by the updated rules:

.. code-block:: text

                                         before   unbanned    swapped      after
   setup worst slack at SS (ps)               -6.0       -6.0       -0.0       -0.0
   setup violating endpoints                     3          3          1          1
   hold worst slack at FF (ps)                 2.6        2.6        2.6        2.6
   max slew violations                          27         27         13         13
   banned instances found: SLVT flip-flops 29, XOR2xp5 0, XNOR2xp5 0
   changed instances: resized 62 (banned 29, slew 16, setup 17), nothing added, removed or moved

The kit update now costs the top 6 ps of setup and 27 slew pins, against
30.5 ps and 39 pins on the held route's top: the upsized drivers and the
split load enable leave more room. Shift setup is +393.6 ps at SS.

The stage now ends in the frozen top's fix stage (``flow/pcu_top/eco_fix.tcl``),
run on the kit ECO's database and its extraction with the updated rules as a
variant of its own (``kit_eco_fix``), with the same held route, fresh-session
check and further attempts. That variant is the top that signs off on the
updated kit (``signoff/pcu_top_eco.toml``), and the count of banned instances
reads it. ``TOP_KIT_ECO_ROUTE_ALL=1`` would route every net again inside the
kit ECO instead; it was not run.

Fix stage on the updated kit
----------------------------

The fix stage (``make top-kit-eco``, variant ``kit_eco_fix``, four threads)
put 21 ``BUFx4f`` repeaters on the nets with a load over 315 ps at SS (no
hold cell was needed: hold is +2.6 ps at FF) and routed their 42 nets among
the held ones. The router ended its first attempt with four violations after
eight passes, and each later attempt, in a session of its own, routed the nets
that the last one's markers or the fresh-session check named:

.. list-table::
   :header-rows: 1

   * - attempt
     - markers on routed nets at the fresh check
   * - 1
     - router left 4 (not checked)
   * - 2
     - 17 (22 nets named)
   * - 3
     - 7
   * - 4
     - 3
   * - 5
     - 8
   * - 6
     - 5; the stage stopped after its six attempts

As on the frozen top's held route, each attempt made new corner and
end-of-line markers against the held metal, which the router does not see.
The kit's stage therefore routes every net again (``TOP_KIT_FIX_ROUTE_ALL=1``,
``flow/pcu_top/eco_fix.tcl`` with ``ECO_ROUTE_ALL=1``), as the frozen top's
routing ECO does; that run was started beside the held attempts, at eight
threads, on the same 21 repeaters (variant ``kit_eco_fix_all``).

The route of every net (variant ``kit_eco_fix_all``, then moved to
``kit_eco_fix``, which the make files and the sign-off configuration name)
converged in five passes and 75 minutes at eight threads beside other runs:

.. code-block:: text

   3469  453  243  7  0

and the fresh-session check found no marker on the 42 nets of the new cells
(131 markers elsewhere, the checker's view of the whole die, which sign-off's
routing check does not count on the frozen top).

``signoff run -j 8 signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 -D
work=build/pcu_top_kit_eco --only slack,electrical,routing,clocks,frozen,faults
--out build/signoff/top_eco_v7`` judged the result on the updated kit. Setup
now passes at every corner, and frozen, clocks, routing and the banned-cell
fault pass, but routing every net
again moved the timing that the swaps had settled:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.012093 ns, u_sequencer/beat_sample[47]$_DFF_P_/QN
              to u_fanout_south/row_sample[47]$_DFF_P_/D; 15 of 3399 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 41 pins over; worst u_gather/place7970/A 0.4015 ns
   PASS  frozen       6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  faults       1 of 1 items passed

The frozen top needed the same two rounds after its route of every net (a
swap ECO and then the fix stage, ``runs/top_eco_route.rst``); on the updated
kit neither was run again on this route for time.

Second round on the route of every net
======================================

As on the frozen top, the route of every net needed a swap round and a fix
round after it. Both were written as stages of the kit ECO
(``eco/top_eco.mk``).

Swap round (variant ``kit_eco_swap``)
-------------------------------------

``flow/common/eco_swap.tcl`` on the fix stage's database and its extraction
with the updated rules, in ``func``, with the top's slew swaps
(``flow/pcu_top/slew_swaps.tcl``) and hold swaps of up to two Vt steps; the
clock tree stays frozen:

.. code-block:: text

   setup worst slack at slow (ps)            9.5        9.6
   hold worst slack at fast (ps)           -12.1      -12.1
   hold total negative slack               -52.3      -47.0
   cells swapped 21, nothing added, removed or routed again

   eco_swap: 17 of 21 drivers of nets over the slew limit swapped to SLVT
   eco_swap: 6 cells swapped one Vt slower for hold

The hold misses stay: their data cells are RVT hold buffers, an RVT
inverter or registers already.

Fix round among held nets (variant ``kit_eco_final``, held)
-----------------------------------------------------------

The fix stage (``flow/pcu_top/eco_fix.tcl``) on the swapped database planned
18 repeaters and 23 hold cells, 82 nets to route (flow estimate: hold at FF
from -12.1 to -0.1 ps, setup +9.9 ps). Routed among held nets, the fresh-session
checks found 14, 12 and 30 markers on routed nets after attempts 1 to 3, corner
spacing and end-of-line spacing on M2 to M4 in the channel at x = 367 to 388
um along the south and north edges. The run was stopped there (kept as
``kit_eco_final_held``).

To learn whether the fresh-session check is stricter than sign-off, the sixth
held attempt of the first fix stage (five markers at the fresh-session check)
was judged by sign-off's routing check alone (``signoff run signoff/pcu_top_eco.toml --only
routing -D work=build/scratch_held6 -D variant=held6 --out
build/signoff/held6_routing``):

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 719 s
         fail rules/Corner_Spacing/M2: 1 ... access_wdata[12] and access_wdata[7] at 384.905 3.447 um
         fail rules/Corner_Spacing/M3: 4 ... out_data[168] and u_gather_north/net14805 at 343.071 374.730 um, ...

Sign-off finds the same five markers, so the check is not stricter than
sign-off, and the held route cannot close this top.

Two other ways to route the new cells' nets were tried on the same plan:

* A plain detailed route in a fresh session with every other net kept as
  ordinary routed metal (``ECO_ROUTE_PLAIN=1``, run as
  ``kit_eco_plain_try``). The router left the routed nets alone (the wire
  length after its first pass, 458,573 um, is the route's own) but swept
  the whole die in every pass: its first pass took 38 minutes at eight
  threads and ended with 952 violations (262 shorts, 315 end-of-line
  keep-outs, 240 metal spacings), which the router may mend on routed nets
  only from its fourth pass, and its second pass ran at the same pace. It
  was stopped ten minutes into that pass.
* The route of every net, the swaps and the plan of new cells, and the
  route of their nets in one session, so that the router that routed every
  net also routes the new ones (``flow/pcu_top/eco_route_fix.tcl``). Its
  check mode made the plan's 21 swaps and 41 cells on the fix stage's
  database; the whole stage was started and then stopped during its route
  of every net, since its last route is the same kind of incremental
  detailed route as the plain try and would sweep the die as slowly. The
  script was removed again.

Second fix stage with margins (variant ``kit_eco_refix``)
---------------------------------------------------------

The second fix stage therefore routes every net again, as the first does,
with margins for what such a route moves: hold cells where FF hold is under
10 ps (``TOP_KIT_REFIX_HOLD_MARGIN``) and repeaters where SS slew is over 290
ps (``TOP_KIT_REFIX_SLEW_TARGET``), since the first route of every net moved
hold by up to 15 ps and put pins up to 81 ps over the slew limit. A last
swap round (variant ``kit_eco_final``) follows on its route. On the swapped
database the stage planned 55 repeaters and 102 hold cells (312 nets):

.. code-block:: text

   setup worst slack at slow (ps)            9.6        9.9
   hold worst slack at fast (ps)           -12.1       -0.1
   repeaters for slew 55, hold cells 102, hold endpoints left for setup 0

Its route of every net converged in five passes and 70 minutes at eight
threads:

.. code-block:: text

   3319  461  257  9  0

The fresh-session check then found three markers on one new cell's nets,
which one held re-route of that net cleared (second check: 0 of 86 markers
on routed nets).

Swap round on that route (variant ``kit_eco_trim``)
---------------------------------------------------

.. code-block:: text

   setup worst slack at slow (ps)          -37.9      -37.9
   hold worst slack at fast (ps)            -3.5       -2.1
   hold total negative slack               -15.3       -2.1
   cells swapped 33, nothing added, removed or routed again

   eco_swap: 16 of 22 drivers of nets over the slew limit swapped to SLVT
   eco_swap: 0 cells swapped to SLVT for setup in 0 rounds
   eco_swap: 25 cells swapped one Vt slower for hold

``signoff run -j 4 signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 -D
work=build/pcu_top_kit_eco -D variant=kit_eco_trim --only slack,electrical
--out build/signoff/top_eco_trim`` judged it:

.. code-block:: text

   fail setup/func/SS: -0.037949 ns, u_gather_south/slot_data[10]$_DFFE_PP_/QN
        to u_gather/env_data[10]$_DFFE_PP_/D; 1 of 3441 endpoints miss
   fail hold/func/SS: -0.019225 ns, u_fanout_south/row_shift_fund[3]$_DFF_P_/QN
        to u_fanout_south/row_shift_fund[1]$_DFF_P_/SI; 18 of 3399 endpoints miss
   fail hold/func/FF: -0.00205 ns, (same path); 1 of 3399 endpoints miss
   fail slew/func/SS: 13 pins over; worst u_gather/place8055/A 0.452 ns

The setup path is new: the route put the net from ``u_gather/wire9891``
(``BUFx16f``, SLVT) to ``u_gather/place7849`` on a long, resistive way (46.0
fF, 220.7 ps from the one to the other at SS), and every gate on the path is
SLVT already, so no swap mends it. Hold now misses at SS more than at FF,
where the fix stages had judged hold: the route moved the south strip's clock
taps apart by more at SS.

Last fix stage (variant ``kit_eco_final``)
------------------------------------------

The fix stage on the swapped route, among held nets as on the frozen top,
now judges hold at SS and FF (``ECO_HOLD_CORNERS``, ``TOP_FIX_HOLD_CORNERS``;
FF alone for the frozen top) and may put a repeater on the net of most
capacitance of each setup path short at SS (``ECO_SETUP_SPLIT``). It planned
14 slew repeaters (one of them on the setup path's long net, so no setup
repeater was needed) and 22 hold cells, 72 nets to route.

Routed among held nets, the make's six attempts left 13, 2, 5, 2 and 5
markers on routed nets at the fresh checks, and the stage stopped. Four
more attempts with the stage's own commands (``held_route_mend.tcl`` and
``route_check.tcl``, as the loop runs them) left 5, 4, 4 and 4: from the
eighth on, the only markers named one net, ``net8432`` (a metal spacing and
three end-of-line keep-outs on M3 at 99.72, 196.93 um), and its route came
out the same each time. A check of a 4 um box centred on those markers does
not find them again, and sign-off's routing check passed the ninth
attempt's database (``signoff run signoff/pcu_top_eco.toml --only routing
-D work=build/scratch_held6 -D variant=att9 --out
build/signoff/att9_routing``: PASS, 6 of 6 items), since sign-off leaves out
the checker's false markers at its tiles' edges. The routing check therefore
now takes ``CHECK_RECHECK`` (um): a marker on a routed net counts only if a
check centred on it finds it again. Seen on the second round's held attempt
(30 markers on routed nets), it kept 18 and dropped 12, so it still fails a
route with real markers. The stage has it at 2 um and ten attempts
(``TOP_KIT_FINAL_RESULTS/5_route.odb: TOP_FIX_CHECK_RECHECK = 2``). The
ninth attempt's database, with its fill, is the stage's ``5_route.odb``; the
stage has not been run again from the start with the re-check, which would
stop at the first attempt whose markers are all unconfirmed (the eighth at
the latest), so that ``make`` gives this same database is not shown.

Sign-off of the last fix stage
------------------------------

``signoff run -j 4 signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 -D
work=build/pcu_top_kit_eco --only slack,electrical --out
build/signoff/top_eco_final_q``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_capture_east/q[13]$_DFF_P_/D 0.3708 ns (at most 0.32),
              u_gather_north/_796_/A1 0.3246 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_capture_east/q[13]$_DFF_P_/D 0.3519 ns
         fail slew/func/FF: 1 pins over; worst u_capture_east/q[13]$_DFF_P_/D 0.342 ns

Setup is +2.5 ps at SS, hold +3.5, +3.0 and +5.6 ps at SS, TT and FF, in
both modes (shift setup +397.6 ps at SS). Of the two slew pins, the first
is driven by this stage's own repeater (``eco_fix_slew_416110``, ``BUFx4f``),
whose output net was routed among held nets after the stage had judged it by
a placement estimate; the second is driven straight by slice 6's
``out_data[202]`` and read 324.6 ps in sign-off's extraction, above the
flow's, which had kept it under the stage's 315 ps target. They stand as a
pending row (``signoff/pending``). ``make top-kit-eco-count`` on this
database: no banned instance. ``make targets-top`` on it
(``TARGETS_OUT=build/targets_eco``): SLVT 16.2% of the top's cells (1,816 of
11,208), channels and strips as frozen, all targets met. The views after the
kit update (``make views-eco-pcu_top``) were written again from it.

The whole run, ``signoff run -j 8 signoff/pcu_top_eco.toml -D
frozen=build/pcu_top_v5 -D work=build/pcu_top_kit_eco --record --out
build/signoff/top_eco``, 41 minutes at eight threads:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  faults       1 of 1 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pcu_top_eco (not signed off): 30 passed; failed: electrical;
         not applicable: antenna, rebuilt, record

Its figures against the frozen top (``[frozen]``): 214 cells added, 116
resized, none removed or moved, 8,981 nets rerouted; drop 1.61%, port
registers within 30.1 ps, insertion 833.7 ps, clock slew 24.7 ps, 485.8 mW
(an estimate, on the SRAMs' typical-only models).

Changes by stage and cause, from each stage's report (a cell swapped in two
stages counts in both, so the resized rows add up to more than sign-off's
116):

.. list-table::
   :header-rows: 1

   * - stage
     - banned swap
     - setup
     - hold
     - slew
   * - ``kit_eco`` (swaps)
     - 29 resized
     - 17 resized
     - 0
     - 16 resized
   * - ``kit_eco_fix`` (route of every net)
     - 0
     - 0
     - 0
     - 21 added
   * - ``kit_eco_swap``
     - 0
     - 0
     - 6 resized
     - 17 resized
   * - ``kit_eco_refix`` (route of every net)
     - 0
     - 0
     - 102 added
     - 55 added
   * - ``kit_eco_trim``
     - 0
     - 0
     - 25 resized
     - 16 resized
   * - ``kit_eco_final`` (held route)
     - 0
     - 0 (the setup path's net took a slew repeater)
     - 22 added
     - 14 added
   * - ``kit_eco_close`` (held route)
     - 0
     - 20 added at slice inputs, 4 moved (flat timing)
     - 0
     - 3 added
   * - ``kit_eco_flat`` (swaps)
     - 0
     - 12 resized (flat timing)
     - 0
     - 0

The run started before the pending row was written. With the row, ``--only
electrical`` (``build/signoff/top_eco_pending``) reads the check as open
(SIGNOFF PARTIAL, open: electrical), so a whole run now ends SIGNOFF OPEN.

Flat timing on the updated kit
------------------------------

``make flat-timing-eco FLAT_ECO_TOP_DIR=build/signoff/top_eco
FLAT_ECO_SLICE_DIR=build/signoff/slice_eco_release FLAT_THREADS=3`` (the last
fix stage's netlist and sign-off's extraction with the updated rules, all
eight copies of the slice's kit-update ECO, in ``build/flat_eco``):

.. code-block:: text

   corner mode  setup WNS    setup TNS violating  hold WNS     hold TNS violating  result
   SS     func      -62.3      -1457.5        73       3.5          0.0         0  violated
   SS     shift     397.6          0.0         0       3.5          0.0         0  met
   FF     func      112.6          0.0         0       5.6          0.0         0  met
   FF     shift     688.7          0.0         0       5.6          0.0         0  met

The two worst setup paths run from the top into a slice: from
``u_fanout_south/row_coef_data[10]`` through ``place8205`` (``BUFx5``, RVT,
77.2 fF, 494.3 ps to the slice pin) into slice 3's ``coef_data_q[10]``
(-62.3 ps), and from ``u_fanout_south/row_rst_n`` into slice 0's
``rst_q_n`` (-61.5 ps). Then come the ``env_ready`` paths that the frozen
flat run missed as well (-43.9 ps). The top's own sign-off meets the first
two through the slice's timing view; the second route of every net made
those nets longer, and the view's setup arcs at those pins are shorter than
the flat path through the slice's hold buffers.

The cause given above for the paths into the slices is corrected below: the
slice's view gives each input one setup value whatever its slew, and those
pins saw 900 ps to 1.2 ns of slew.

Closing stage (variant ``kit_eco_close``)
-----------------------------------------

What the last fix stage left, read on its database with sign-off's
extraction (``build/signoff/top_eco/parasitics/SS.spef``) before any change:

* The two slew pins. ``u_capture_east/q[13]/D`` hangs on 32.7 fF behind the
  last stage's repeater ``eco_fix_slew_416110`` at x = 390 um; the load is at
  x = 569 um, so the repeater stood at one end of a 180 um wire. The stage
  takes only the ends of a route's shapes as places for a repeater, and the
  net's first shape ran the whole way. ``u_gather_north/_796_/A1`` hangs on
  39.1 fF, 133 um from slice 6's ``out_data[10]`` pin.
* The six flat misses from the top into a slice. Each runs into a slice pin
  with a very slow edge: 1,015.9 ps at slice 3's ``coef_data[10]`` (its
  ``place8205`` drives 77.2 fF from the channel between slices 1 and 2,
  along the 10 um strip under slices 2 and 3), 931.6 ps at slice 3's
  ``coef_word[1]``, 942.3 and 1,156.8 ps at slice 3's ``coef_data[6]`` and
  ``coef_data[15]``, 922.8 ps at slice 0's ``coef_data[10]`` and 492.3 ps at
  slice 0's ``rst_n``. The slice's Liberty view gives each input one setup
  value whatever its slew (``setup_rising`` is a scalar, -168.7 ps rise at
  ``coef_data[10]``), so the top's sign-off read +123.3 ps there, while the
  flat path spends 494.3 ps from ``place8205`` to the output of the slice's
  first hold buffer, 168 ps of it in that buffer. Of the slice inputs, 501
  stand over 300 ps at SS and 138 over 600 ps; 20 of them have under 250 ps
  of setup slack in the top's view, the six flat misses among them.
* The 65 flat misses from ``env_ready``. The top's own timing met them by
  2.7 ps; the flat run counts the input budget from a mean register arrival
  46.7 ps later (932.5 against 885.8 ps at SS). Their path runs through the gather's load-enable
  buffers ``place7678`` (23 loads), ``place7675`` (three copies), ``place7676``
  and ``place7677``, which stand at y = 331 to 345 um while the OR gate that
  drives them and all their loads stand at y = 376 to 381 um, so each of
  those signals runs some 47 um down and back: 188 ps of slew at
  ``place7678``'s loads, 97 ps through a ``NAND2x1`` with 0.6 fF on its output.
  They stood there since the frozen top's placement (``3_place.odb``), and
  no stage moved them.

The stage is the fix stage with three additions (``flow/pcu_top/eco_fix.tcl``),
each off unless a level sets it:

* ``ECO_BLOCK_SLEW``, ``ECO_BLOCK_GUARD``, ``ECO_BLOCK_CELL``: a slice input
  over the slew at SS with setup slack under the guard gets a repeater of
  its own. The stage uses 300 ps and 250 ps, since flat timing found up to
  185 ps behind a 1 ns edge that the view does not see.
* ``ECO_MOVE_DETOUR``, ``ECO_MOVE_NEAR``, ``ECO_MOVE_GUARD``: a buffer whose
  driver lies within 20 um of its loads' centre while it stands more than
  30 um from it, on a path within 40 ps of setup at SS, goes to that centre.
  On this database that names exactly the four load-enable buffers; the
  repeaters in the channels that run round a slice have their drivers far
  from their loads.
* ``ECO_ROUTE_SAMPLE``: a repeater may stand at points 1 um apart along each
  wire of the route, not only at the ends of its shapes.

It runs on the last fix stage's database and extraction, with the slew
target of 315 ps, hold at SS and FF, the re-check of markers at 2 um and ten
attempts, as that stage.

``make top-kit-eco-close`` (``TOP_WORK=build/pcu_top_v5
TOP_KIT_ECO_THREADS=8``, with ``-o`` on every earlier stage) planned 3 slew
repeaters (the two pins and ``net8482`` into slices 4 and 5), 20 repeaters
at slice inputs and 4 moves, 50 nets to route. The stage's own report
(extraction for unchanged nets, placement estimates for the others):

.. code-block:: text

                                          before      after
   setup worst slack at slow (ps)            2.7       12.3
   hold worst slack at slow fast (ps)        3.5        3.5
   repeaters for slew 3, repeaters for setup 0, hold cells 0, hold endpoints left for setup 0
   repeaters at slice inputs 20, buffers moved to their loads 4
   nets routed 50
   route attempts: 6

The moved buffers were legalized within 2.4 um of their loads' centres
(``place7678`` now at 383.5, 381.2 um). Among held nets, the first attempt
left one router violation; the fresh checks then found 11 markers on routed
nets (5 of them not found again by a check centred on them) and named 14
nets, then one marker three times, each time between one of the new slice 3
nets and a neighbour at slice 3's pins (x = 621 to 635 um, M3), and none at
the sixth attempt. Three earlier runs of the stage were stopped. The first
placed each repeater at an end of its net's first shape (the capture-bus
repeater at 412.8 um, 22 um from its driver; the slice 3 repeaters at
slice 2's pins), which led to the sampled points. The second, with sampled
points, was stopped in its sixth check, since its third to fifth checks had
each named two nets at slice 3's pins and seemed to repeat exactly. The
markers had in fact named another pair each time, and this run, which
repeats it attempt for attempt, came out clean at that check. The third
sent every net within 1 um of each marker to the next attempt from the
first check on, and went from 11 markers on 51 nets to 82 markers on 474
nets before it was stopped. The option stays, at 0.3 um and only for an
attempt whose markers name the very nets that it routed
(``CHECK_PREVIOUS``), where the next attempt would repeat it exactly; in
this run it did not act.

On the flow's extraction of the result: no pin over the slew or
capacitance limit, setup +12.3 ps at SS, hold +1.4 ps at SS and +5.2 ps at
FF. ``make top-kit-eco-count``: no banned instance. ``make targets-top
TARGETS_OUT=build/targets_close``: SLVT 16.2% (1,816 of 11,231), all
targets met.

Flat timing on the closing stage (``make flat-timing-eco
FLAT_ECO_TOP_DIR=build/signoff/top_eco_close
FLAT_ECO_SLICE_DIR=build/signoff/slice_eco_release
FLAT_ECO_OUT=build/flat_eco_close FLAT_THREADS=3``) took SS ``func`` setup
from -62.3 ps on 73 endpoints to -2.2 ps on two, both capture-bus inputs:

.. code-block:: text

   SS     func       -2.2         -2.8         2       1.4          0.0         0  violated
   SS     shift     397.9          0.0         0       1.4          0.0         0  met
   FF     func      175.6          0.0         0       5.2          0.0         0  met
   FF     shift     688.8          0.0         0       5.2          0.0         0  met

Every path into a slice and every ``env_ready`` path met. ``cap_in[99]``
(-2.2 ps) and ``cap_in[10]`` (-0.6 ps) run from the port through a hold
cell (``BUFx2``, RVT) and three ``BUFx4f`` bus repeaters (LVT) into the west
capture stage; the top's own timing meets them by 45.0 and 46.6 ps, and
their hold at FF has 45.4 and 43.9 ps. The flat run counts their budget
from 932.4 ps at SS, the top's constraints from 885.1 ps.

Swap round for flat timing (variant ``kit_eco_flat``)
-----------------------------------------------------

``make top-kit-eco-flat`` runs the Vt swaps of ``flow/common/eco_swap.tcl``
on the closing stage with the functional core inputs' budgets 48 ps tighter
in that session alone (``flow/pcu_top/flat_inputs.tcl``,
``TOP_KIT_FLAT_INPUT_SHIFT``): the 47.3 ps between the two references,
rounded up. It swapped 12 cells to SLVT, the hold cell and the three bus
repeaters of each of ``cap_in[99]``, ``cap_in[10]`` and ``cap_in[37]``
(1.8 ps in the flat run), and no cell for hold:

.. code-block:: text

                                          before      after
   setup worst slack at slow (ps)           12.3        6.2
   hold worst slack at fast (ps)             5.2        5.2
   cells swapped 12, nothing added, removed or routed again

(The "after" setup figure is read with the tighter budgets.)

Sign-off of the closing stage and the swap round
------------------------------------------------

The closing stage, ``signoff run -j 8 signoff/pcu_top_eco.toml -D
frozen=build/pcu_top_v5 -D work=build/pcu_top_kit_eco --record --out
build/signoff/top_eco_close`` (variant ``kit_eco_close``, before the swap
round existed), about 45 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2624 s
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS pcu_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The swap round's first whole run (``-D variant=kit_eco_flat --record --out
build/signoff/top_eco_flat``, beside the closing stage's run) passed 30
checks and failed ``faults``: the disk had filled (889 MB left), and the
fault's build, which plants a banned flop in a copy of the database, could
not write it (``close for .../kit_eco_flat/6_final.odb failed:
basic_ios::clear: iostream error``). Five old sign-off folders of the frozen
top were deleted (25 GB free), and ``--only faults --out
build/signoff/top_eco_flat_faults`` passed. Its ``--record`` had written
the figures to ``runs/signoff.csv``. The swap round was then judged whole
with the release bars, which compare the figures with that record
(sign-off refuses ``--record`` beside ``--release``), ``signoff run -j 8
signoff/pcu_top_eco.toml -D frozen=build/pcu_top_v5 -D
work=build/pcu_top_kit_eco --release --out build/signoff/top_eco_release``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2784 s
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS pcu_top_eco: 32 passed; not applicable: antenna, rebuilt

Its figures: setup +12.6 ps at SS (the output ``cap_out[18]``; +33.6 ps
between registers, into ``u_gather/env_data[15]``), hold +1.4, +1.3 and
+5.2 ps at SS, TT and FF in both modes, no pin over the slew, capacitance or
fanout limits; drop 1.61% on VDD and 1.50% on VSS; port registers within
30.4 ps of a mean of 833 ps at SS; clock slew 24.7 ps at TT; 485.8 mW (an
estimate, on the SRAMs' typical-only models). Against the frozen top
(``[frozen]``): 237 cells added, 128 resized, 4 moved, none removed, 9,004
nets rerouted; logic, ports, pins, pin order, outline and clock tree
unchanged. ``make top-kit-eco-count``: no banned instance at either level.
``make targets-top TARGETS_OUT=build/targets_eco``: SLVT 16.3% of the top's
cells (1,828 of 11,231), all targets met. The views after the kit update
(``make views-eco-pcu_top``) were written again from it (insertion 824.5,
634.8 and 530.2 ps at SS, TT and FF in ``pcu_top_*.insertion``).

Flat timing of the swap round (``make flat-timing-eco
FLAT_ECO_TOP_DIR=build/signoff/top_eco_flat
FLAT_ECO_SLICE_DIR=build/signoff/slice_eco_release
FLAT_ECO_OUT=build/flat_eco_flat FLAT_THREADS=3``) passes:

.. code-block:: text

   corner mode  setup WNS    setup TNS violating  hold WNS     hold TNS violating  result
   SS     func        7.0          0.0         0       1.4          0.0         0  met
   SS     shift     397.9          0.0         0       1.4          0.0         0  met
   FF     func      175.6          0.0         0       5.2          0.0         0  met
   FF     shift     688.8          0.0         0       5.2          0.0         0  met
   FLAT-TIMING PASS

The worst setup path at SS is now ``cap_in[46]`` into the west capture
stage (+7.0 ps); ``cap_in[99]``, ``cap_in[10]`` and ``cap_in[37]`` are off
the list. The typical corner was not run.

Open and unchecked
==================

* Whether ``make`` rebuilds the sixth stage's (``kit_eco_final``) exact
  database from the start is not shown (see the held route above). The
  stages before it, and the closing stage and the swap round after it, ran
  whole under make.
* 459 slice inputs keep more than 300 ps of slew at SS after the swap round
  (113 over 600 ps, worst 960.8 ps; 501 and 138 before the closing stage),
  all with at least 250 ps of setup slack in the top's view, which cannot
  judge them (scalar setup values); flat timing meets them.
* The first rows of this record (the held route's top, ``top_eco_v6``) no
  longer describe the frozen top that signs off.
* ``-D frozen=build/pcu_top_v5`` names the frozen top for a run. Without it
  the configuration reads ``build/pcu_top``.
* ``eco/slice_kit_eco.tcl`` still has its own copy of the shared procedures.
