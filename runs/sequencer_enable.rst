==============================================
Top: a beat taken just after ENABLE is cleared
==============================================

The interface specification lets a beat be taken in the cycle after a write
of ``CTRL = 0`` takes effect (call that edge W), because ``bf_ready`` is a
register that follows ENABLE one cycle late, and asks that such a beat is
processed normally. The sequencer did not: in a cycle without a held beat it
went to ``HUNT`` whenever ENABLE read 0. In the cycle after W no beat is held
yet, so the state became ``HUNT`` at W + 1, the same edge at which the beat
taken there entered the input register. The next cycle that beat, with no
``bf_first``, met ``HUNT`` and was neither forwarded nor judged. Its sample
never came out, it took no credit and no error was flagged.

Commit 85a168a sends the sequencer to ``HUNT`` only in a cycle that neither
holds nor accepts a beat. The beat taken at W + 1 is then forwarded at W + 2
and the line is abandoned in the cycle after. The slice is unchanged.

The reference model dropped every beat while its ENABLE was 0. It gets a
register write at the write's acknowledge, several ``reg_clk`` edges after the
write takes effect, so around W it still read 1 and expected the sample: the
top bench had passed only because no test took a beat at W + 1. The model now
processes every beat that the handshake takes (commit 5ce6e1f), which also
covers beats taken after a write of 1 takes effect but before its
acknowledge.

Test
====

``test_disable_sweep`` in the top bench's ``framing`` run (commit f38c752)
sends a 64-beat pulse-A line and a full-rate pulse-B line six times, with
the write of ``CTRL = 0`` placed so that pulse-B beat 15 is offered at W - 2
to W + 3. W is found from the ports: a calibration write with no beat on
offer gives the edge at which ``bf_ready`` falls. Each point checks which
beats are taken, that ``bf_ready`` is never high after W + 1, that every taken
sample comes out as four beats equal to the model's within 50 cycles and
nothing else comes out, and that ``FRAME_ERROR`` stays clear.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``signoff run --only lock,design,bench``
     - sequencer of 85a168a's parent, in a scratch copy
     - bench FAIL, 15 of 16 items: ``next beat at W+1: 4 env beats of taken
       samples never came out`` (W + 3 and W + 2 had passed)
   * - the same
     - 85a168a
     - bench PASS, 16 of 16 items, all 12 runs; 640 MS/s, latency 46 cycles
   * - ``signoff run --only mutants``
     - 85a168a with the new bench
     - PASS, top 28 of 30 and 20 of 20, the same two survivors
   * - ``signoff run --only lock,design,bench,coverage``
     - 85a168a with the new bench
     - coverage PASS, 3 of 3 items
   * - ``make unit-assertions``
     - 85a168a with the new bench
     - PASS, 21 runs

The old model with the old RTL and the new bench fails the same way, so the
test does not depend on the model's change.

Layout
======

The top is laid out again from 85a168a by the make files, from synthesis
through its ECO stages, and then through the kit-update ECO, in the build
folder of the new build machine, whose slice was built there from an empty
folder (the README gives its sign-off).

Flow
----

Synthesis to global routing ran at four threads (``TOP_THREADS``). Global
routing's repair ended at -198.3 ps of setup slack in the flow's mode, whose
worst endpoints are the scan enable into the register port's flops at the
core rate, a check that no sign-off mode makes (``flow/pcu_top/eco.mk``), and
+10.1 ps of hold. Detailed routing first ran at four threads and was ended by
a session's stop in its second pass; run again at eight
(``TOP_ROUTE_THREADS``), it passed through the same violation counts (3,670
after the first pass, 1,963 and 1,934 at 50 % and 60 % of the second) and
ended with 0 violations after 1:58:41. ``make top-final`` took 7,663 s from
detailed routing to the GDS, ending at 03:01 UTC on 30 December.

Checks on the routed base
-------------------------

The project's checks of ``make signoff-scripts`` ran on the base variant's
routed database (``build/pcu_top/.../base/6_final.odb``, not yet the
database that signs off) with the signed-off slice, in a scratch output
folder (1,586 s):

.. code-block:: text

   RESET-X PASS pcu_slice, 200 cycles checked after a 2-cycle reset, scan_out left out
   RESET-X PASS pcu_top, 798 cycles checked after a 40 ns reset, one write and one read, scan_out left out
   reset_x.py rejects a top netlist whose bf_ready register has no input
   SCAN-SHIFT PASS 68 chains, 32816 flops, 668 steps
   scan_shift.py rejects the top with two slice chains crossed
   pcu_top   | SLVT share    | at most 28% of cells           | 15.1% (1445 of 9551)   | PASS
   pcu_top   | die 2:1       | width = 2 x height +- 0.002 um | 768.480 x 384.240 um   | PASS
   targets pcu_top: all targets met
   targets.tcl fails on slice_slvt
   targets.tcl fails on top_slvt

The new failing cases (the top's ``bf_ready`` register cut, the SLVT swap
of each final database) are so seen to fail on routed databases. On the
slice's routed databases of both states (frozen and after the kit update),
run alone: its gate-level reset case fails with ``out_valid`` unknown, its
scan shift passes (8 chains, 3,934 flops) and its swapped-input case fails,
and its targets pass (SLVT 6.5 % and 6.7 %). The slice's gate-level reset
itself ran on the frozen database only, within the top's run above.

Routing ECO
-----------

``eco_route`` applies to the new layout as written: the split by name
finds the gather's widest load-enable buffer net in ``u_gather/_563_``'s
fan-out::

   [INFO FLW-0957] eco_route: 62 loads of u_gather/place7498 shared among 3 copies

Its repair, in func at SS and FF with the flow's parasitics for unchanged
nets and placement estimates for the others::

                                          before bus chains   repaired
   setup worst slack at slow (ps)          -22.5      -22.5        9.4
   setup total negative slack              -53.7      -53.7        0.0
   hold worst slack at fast (ps)           -11.7      -11.7        5.1
   hold total negative slack               -98.3      -86.5        0.0
   slew violations                            67         20          0
   capture bus: 396 repeaters removed, 818 buffers placed along the channel
   drivers upsized for slew: 81, split buffers: 3
   cells added 942, removed 396, moved or resized 86, nets changed 1489, nets routed 10720

The route of every net (8 threads, 05:02 UTC) ended with 0 violations in the
router's count, which decides for that route; the fresh-session routing
check after it, for the record, listed 133 markers on 46 routed nets
(``route attempts: 1``).

Swap ECO
--------

``eco`` (Vt swaps only, func, flow view) swapped 98 cells: 45 clock cells
in the clock tap trim, 51 drivers of nets over the slew limit and 3 cells
for setup::

                                          before      after
   setup worst slack at slow (ps)           -1.3       11.3
   setup total negative slack               -1.3        0.0
   hold worst slack at fast (ps)           -24.8       -1.9
   hold total negative slack               -54.3       -1.9

Fix stage
---------

``eco_fix`` added 30 slew repeaters and one hold cell
(``u_fanout_south/row_sample[35]``, -1.9 ps at FF) and routed their 62 nets
among the 10,689 held ones. Five attempts (``TOP_FIX_ATTEMPTS`` is 6): the
fresh-session checks counted 22, 9, 9, 1 and 0 markers on routed nets, the
others lying on held metal. Its report (func, flow view)::

                                          before      after
   setup worst slack at slow (ps)           14.2       14.2
   hold worst slack at fast (ps)            -1.9        2.5
   slew violations                           365        325

The slew counts are over the stage's own target (``TOP_FIX_SLEW_TARGET``,
315 ps), which is not the sign-off limit; sign-off has not yet read this
top. The stage ended at 06:16 UTC, about five hours and twenty minutes
after detailed routing started.

Flat swap round
---------------

``eco_flat`` (Vt swaps, with the functional core inputs' budgets 51 ps
tighter, ``TOP_FLAT_INPUT_SHIFT``, in that session alone) swapped 7 cells
and ended short in that tightened view::

                                          before      after
   setup worst slack at slow (ps)           14.1      -34.1
   setup total negative slack                0.0     -546.2
   hold worst slack at fast (ps)             2.6        2.6

The stage passes on its report whatever the slack, and ``eco_trim`` and
``eco_block`` after it are the stages that work on such paths.

Hold trim: does not apply
-------------------------

``eco_trim`` fails on this layout. It may remove at most two hold buffers
(``TOP_TRIM_LIMIT``) where hold keeps 5 ps beside the buffer's own delay,
and every candidate on the short paths failed that test, for example::

   [INFO FLW-0940] hold_trim: u_gather/hold10439 kept, hold at FF 8.551 ps through it, its delay 9.277 ps
   ERROR: no hold buffer could be removed

so ``make top-eco-flat-swap`` stopped there (12,466 s for the chain from
the routing ECO). The hold trim was written for the paths from
``env_ready`` of the earlier layout; on this one the paths left 34.1 ps
short in the tightened view need another fix. ``eco_block``,
``eco_flat_swap``, the kit-update ECO, sign-off in either state, flat
timing and ``make signoff`` have not run.

Chain without the hold trim
---------------------------

Commit 8ece735 takes ``eco_trim`` out of the chain: the slice-input
repeaters (``eco_block``) now start from the flat swap round's route, and
``eco_trim`` stays in ``flow/pcu_top/eco.mk`` as a variant that no stage,
hand-off view or kit-update stage reads. ``make -n top-eco-flat-swap``
names the variants ``eco_route``, ``eco``, ``eco_fix``, ``eco_flat``,
``eco_block`` and ``eco_flat_swap`` and no other. Whether ``eco_block`` and
the flat timing's own swaps (``eco_flat_swap``) close the paths that the
flat swap round leaves short is not known: neither has run on this layout.

The gather's load-enable tree, read on the new top's placement
(``3_place.odb``): ``env_ready`` enters at (454.6, 383.1) um through
``input287``, and the gather's OR5 (``u_gather/_563_``, at 443.9, 375.3 um)
drives four load-enable buffers whose loads spread over 76 um of the
gather along y = 374 to 381 um:

.. code-block:: text

   buffer                 at (um)          loads   loads' x (um)     centre (um)
   u_gather/place7498     444.4, 376.7        62   446.6 to 456.9   452.5, 378.6
   u_gather/place7495     440.2, 377.7        17   416.1 to 439.7   427.0, 377.1
   u_gather/place7496     413.2, 377.2        12   401.8 to 414.0   406.2, 377.3
   u_gather/place7497     412.7, 377.2        45   381.1 to 402.5   393.3, 377.4

On this placement the fix stage's buffer moves with the kit-update closing
stage's settings (``ECO_MOVE_*``: a buffer more than 30 um from its loads'
centre whose driver lies within 20 um of it), which closed the kit-update
top's paths, would move none of the four: ``place7497`` stands 19 um from
its loads' centre and its driver 51 um. The routing ECO's split of
``place7498`` comes later and was not read here.

On a replaced build machine
---------------------------

The build machine was replaced again before the next session, and its
build folder went with it. The make files rebuilt everything from an empty
folder at commit 8ece735, each stage at its pinned thread count:
``make top-final`` from 14:27 UTC on 30 December (the slice through its ECO
and views, then the top), and beside it, once the slice's views were
written, ``make slice-kit-eco``, ``make signoff-slice`` and
``make signoff-slice-eco``.

- The slice's kit-update ECO (1,164 s) gave the record's figures in
  ``runs/slice_kit_eco.rst``: 1 slew buffer, one held net (``_00965_``)
  routed again after the routing check, two route attempts, setup at SS
  -21.5 ps on 10 endpoints before, no banned instance.
- ``make signoff-slice`` (1,153 s): SIGNOFF PASS, 29 checks, setup
  +7.8 ps, hold +3.4 ps, 58.943 mW, every figure equal to
  ``runs/signoff.csv``.
- The top's global routing ended at -198.26 ps of setup in the flow's mode
  and +10.05 ps of hold, the figures of the run above.
- ``make signoff-slice-eco`` (1,623 s): SIGNOFF PASS, 31 checks, setup
  +3.5 ps, hold +1.5 ps, 59.09 mW, equal to ``runs/signoff.csv``.
- The top's detailed routing at eight threads passed through the same
  violation count after its first pass (3,670) as the run above and ended
  with 0 violations at 19:47 UTC. Its fill, final report and GDS were
  running, and the ECO stages waiting for them, when the session's stop
  ended the runs.
- ``.ci/run`` on a clean clone of 8ece735 with an empty ``HOME`` passed in
  1,578 s, at nice 10 beside the slice's detailed routing.

Hold buffers on the input stems
-------------------------------

The build folder came back in the next session, without the ``build``
link, which was made again by hand. ``make top-final`` finished the base
variant's final report and GDS (507 s), and ``make top-eco-flat-swap``
started the ECO chain at 20:59 UTC on 30 December. The routing ECO
(8 threads) ended at 23:07 UTC with the figures above (+9.4 ps setup, +5.1 ps
hold, 0 slew violations, one route attempt).

The paths short in the flat swap round's view were read on the routing
ECO's final database (``eco_route/6_final.odb`` with its extraction, func,
the functional core inputs' budgets 51 ps tighter as in ``eco_flat``,
scratch sessions, not a stage of the make files). Two families of paths
stand out, each behind hold buffers in series on the input's stem:

.. code-block:: text

   from       to                                slack at SS   hold buffers on the path (delay at SS)
   bf_valid   u_flow_control/credits[2]/D         -52.3 ps    hold10462 28.7, hold10464 18.3, hold10466 21.6
   env_ready  u_gather/env_last/D                 -36.2 ps    u_gather/hold10439 17.2, hold10459 16.5,
                                                              hold10507 18.9, hold10460 24.2

On ``env_ready`` the four buffers lie between ``input287`` and the
gather's load-enable OR (``u_gather/_563_``); hold at FF through them is
held by a few registers beside the port, not by the load-enable tree:
``release_slots`` +6.7 ps, ``env_valid`` +9.0 ps, ``env_pair[0]``
+14.0 ps, ``env_data[62]`` +19.1 ps. Hold repair put the delay on the stem,
where one cell serves every short endpoint, and so on the setup path of
every load-enable register as well. The hold trim cannot take them off,
since hold through each of them is short by itself.

``flow/pcu_top/hold_push.tcl`` moves that delay to the endpoints: in the
tightened view it removes hold buffers on the worst setup path while that
path is short of 2 ps, then gives each endpoint short of 2 ps of hold at
FF a ``BUFx2_ASAP7_75t_R`` at its pin where setup to it keeps 40 ps, in up
to three rounds, and fails if an endpoint stays short. A scratch run on the
routing ECO's final database (4 threads, setup guard 30 ps, before the swap
ECO and fix stage had mended its other hold misses)::

                                       before  stems out      after
   setup worst slack at slow (ps)        -52.3        4.7        4.7
   setup total negative slack           -682.3        0.0        0.0
   hold worst slack at fast (ps)         -24.8      -32.9        2.2
   hold total negative slack             -54.3     -380.6        0.0
   hold buffers removed 6: hold10462 u_gather/hold10439 hold10464
     u_gather/hold10459 hold10466 u_gather/hold10507
   hold cells added 70
   nets routed 114

Its first route of the 114 nets among held ones (8 passes) left 7
violations and exited for a further attempt, as the fix stage's attempts
do; the scratch run went no further. The figures after are from placement
estimates of the changed nets; most
of the 70 hold cells mend misses that the swap ECO and fix stage mend in
the chain. The endpoints that took two cells (``u_sequencer/state[2]``,
the credit counter's ``holdoff[*]``, ``u_sequencer/held_valid``,
``release_slots``, ``env_valid``) had 122 to 210 ps of setup at SS.

The make files now run it as a stage of its own, ``eco_push``
(``make top-eco-push``), between the slice-input repeaters and the flat
timing's swap round, which reads its route; its nets are routed among held
ones with the fix stage's route attempts and checks.

The chain through the hold push
-------------------------------

``make top-eco-flat-swap`` ran the chain at eight threads from 20:59 UTC;
the swap ECO, fix stage and flat swap round gave the figures of the runs
above (fix stage: the same 22, 9, 9, 1 and 0 markers in five attempts;
flat swap round: 7 swaps, -34.1 ps in its view). The run was stopped once
``eco_block`` had written its GDS, and ``make top-eco-flat-swap`` was
started again on commit 48baf0a, which builds ``eco_push`` from it.

- ``eco_block`` (00:34 UTC): no slice input over 250 ps of slew with under
  60 ps of setup, so no repeater there; one slew repeater (``net7577``), two
  nets routed, one attempt, no marker on a routed net. Setup +16.9 ps,
  hold +2.6 ps in the flow view.
- ``eco_push`` (8 minutes to its route, 00:42 UTC), in the view with the
  core inputs' budgets 51 ps tighter::

                                          before  stems out      after
     setup worst slack at slow (ps)        -34.1        2.5        1.6
     setup total negative slack           -541.9        0.0        0.0
     hold worst slack at fast (ps)           2.6      -19.6        3.4
     hold total negative slack               0.0     -121.7        0.0
     hold buffers removed 5: u_gather/hold10439 hold10462 u_gather/hold10459
       hold10464 u_gather/hold10507
     hold cells added 23
     nets routed 42
     route attempts: 3

  The fresh-session checks found 3 markers on routed nets after the
  second attempt and none after the third.
- ``eco_flat_swap``: flat timing with the flow's extraction of both
  levels on ``eco_push``'s route met setup at SS in ``func`` (no path
  short of 3 ps) and missed hold at FF by 3.7 ps in ``func`` and ``shift``
  on 30 and 31 paths, from ``bf_valid`` through ``input150``,
  ``u_flow_control/_064_``, ``hold10466`` and ``u_sequencer/_0703_``, whose
  stem had lost two hold buffers. The swap round made 65 swaps to RVT for
  hold and undid 5; none for setup. Its report, in the top's own view::

                                          before      after
     setup worst slack at slow (ps)         52.2        9.3
     hold worst slack at fast (ps)           3.6        6.5
     cells swapped 65, nothing added, removed or routed again

  The restarted ``make top-eco-flat-swap`` took 2,108 s, to the GDS at
  01:09 UTC.

Whether flat timing passes after the hold swaps is decided by
``make flat-timing`` with sign-off's extraction, below.

``make top-kit-eco`` first stopped at once with no rule for the slice's
kit-update views, which no target of the rebuild from empty had written
(the views of the earlier build folders had stood since their own runs).
Commit 293afe3 has ``make top-kit-eco`` write them where they are missing;
the kit-update ECO then started at 01:16 UTC.

Sign-off of the new top at freeze
---------------------------------

``make signoff-top`` on ``eco_flat_swap`` (commit 293afe3, eight threads,
01:10 to 02:31 UTC, 4,862 s, beside the kit-update ECO at six threads):
SIGNOFF FAIL, 29 checks passed, ``record`` failed alone::

   fail setup_slack_ns: 0.007776, recorded as 0.057319 (within 0.02)

Every other check passed, ``drc`` (4,853 s), ``lvs``, ``routing``, ``ir``,
``gatesim``, ``mutants`` and ``slack`` among them. Its figures: setup
+7.8 ps, hold +6.5 ps, 482.94 mW (an estimate: the SRAMs have typical
models only), cell area 1,433 um2, wire length 391,350 um, 7,560 timed
endpoints. The recorded figures in ``runs/signoff.csv`` are those of
release 1.3's top (commit 3e5dc62); the new layout needs a run with
``--record`` (``make signoff-top SIGNOFF_RECORD=--record``), which has not
been made.

Flat timing at freeze
---------------------

``make flat-timing`` on that sign-off run's netlists and extraction
(``build/signoff/top`` and ``build/signoff/slice``, 4 threads, after
02:31 UTC): FF in ``func`` and SS in ``shift`` met; SS in ``func`` failed::

   FLAT-TIMING FAIL SS func: setup WNS -13.4 ps, hold WNS 29.5 ps

19 endpoints, total -99.9 ps. The worst paths are those that the hold
push had mended, now slower by the flat swap round's hold swaps to RVT on
their stems: ``bf_valid`` through ``input150`` and ``hold10466``
(``BUFx3_ASAP7_75t_R``) to ``u_flow_control/credits[2]`` (-13.4 ps) and
``u_fanout_north/row_set[0]`` (-8.1 ps); ``env_ready`` through
``input287`` and ``u_gather/hold10460`` (both ``BUFx2_ASAP7_75t_R``) to
``env_data[62]``, ``[41]`` and ``[59]`` (-9.4 to -8.6 ps), the first behind
its own hold cell from the push. The swap round keeps setup margin in the
top's own view, where these paths had 52 ps to spare, not in the view that
counts the inputs' budgets as flat timing does. The FF ``shift`` session
had not ended when this was written. Flat timing of the frozen top is
therefore not met on this layout; the kit-update ECO, its sign-off and
flat timing after it have not run to their end.

The flat view in every round that closes flat timing
----------------------------------------------------

Commit 5887fa0 changes the rounds that repair hold for flat timing so that
they judge both checks with the core inputs' budgets as flat timing counts
them (``flow/pcu_top/flat_inputs.tcl``), not in the top's own view:

- The flat timing's swap round (``eco_flat_swap``) sources
  ``flat_inputs.tcl`` before ``flat_swaps_apply.tcl``, so a hold swap is
  kept only where setup through the cell keeps its margin with the inputs'
  maximum budgets 51 ps tighter (``TOP_FLAT_INPUT_SHIFT``). In the run
  above, its 65 hold swaps to RVT on the ``bf_valid`` and ``env_ready``
  stems were judged against 52 ps of setup in the top's own view and left
  flat timing 13.4 ps short.
- The same view counts the inputs' minimum budgets 10 ps before the
  reference (``TOP_FLAT_INPUT_HOLD_SHIFT``), in ``eco_flat``, ``eco_push``
  and ``eco_flat_swap``. At FF the flat reference lies earlier than the
  top's: flat timing with the flow's extraction missed hold at FF by 3.7 ps
  on ``bf_valid`` paths that the top's own view met with at least 3.6 ps
  (the swap round's figure before its swaps), so it counted them at least
  7.3 ps worse. The 10 ps rest on that one lower bound.
- The kit-update ECO's closing stage (``kit_eco_close``, ``eco_fix.tcl``)
  now runs in that view with the kit's shifts (48 ps and 10 ps), so its
  hold cells keep the fix stage's 40 ps setup guard, and its repeaters mend
  setup, as flat timing counts them; its swap round (``kit_eco_flat``),
  which already judged setup so, takes the hold shift too.
- Each of these sessions logs the register from which its budgets count
  and that register's arrival at each corner (``FLW-952``,
  ``flow/common/clock_reference.tcl``), and every flat timing session logs
  its own, so that both shifts can be read off a run.

None of these stages has run since; whether they close flat timing is
decided by the runs that follow.

An estimate at the tree stage
-----------------------------

On the top's ``4_cts.odb`` of the rebuild below (placement estimates, a
scratch session, not a stage of the make files), the top's own reference
register (``u_fanout_north/row_index[7]``) stood at 971.6 ps at SS and
711.6 ps at FF. Taking each slice's registers at its ``clk`` pin's arrival
plus the slice's own mean insertion (its views' ``.insertion`` files, 3,934
registers a slice), the mean over all 32,726 registers came to 973.0 ps at
SS and 668.3 ps at FF: 1.4 ps later at SS and 43.3 ps earlier at FF. The
routed layouts measured later references at SS (about 50 ps, as above), so
these estimates do not carry over to the routed top, and the 10 ps hold
shift has not been checked against a measurement on the new layout. The
first routed database of the rebuild gives that measurement (flat timing's
logged reference against the top session's) before ``eco_flat`` runs.

The third build from empty
--------------------------

The build folder did not come back in the next session. ``make
top-eco-flat-swap`` started in an empty folder at 06:24 UTC on 31 December
on commit e2d76cf. Commit 5887fa0 landed while the slice was being placed;
of the slice's files it changes only ``eco_swap.tcl``, read by the slice's
ECO stage after it landed, whose behaviour with one file of edits it keeps.
The databases are therefore those of 5887fa0's make files:

.. code-block:: text

   slice stage                    elapsed (ORFS log, 4 threads)
   synthesis                      3:03
   floorplan, macros, taps, grid  1:56
   placement                      8:09
   clock tree                    13:00
   global route                  14:25
   detailed route              1:23:44
   fill, merge, report            2:00
   Vt swap ECO, fill, report      1:39 (and the ECO's own step)

The slice's hand-off views for the top were written at 08:37 UTC, 8,000 s
after the start. Beside the top's flow, the slice's kit-update ECO and its
views took 1,270 s (08:39 to 09:00 UTC, four threads), and both sign-offs
were run on the rebuilt slice (seven threads each):

.. code-block:: text

   signoff run signoff/pcu_slice.toml        SIGNOFF PASS pcu_slice: 29 passed (08:41 to 09:01 UTC)
     setup_slack_ns=0.007788 hold_slack_ns=0.003427 power_mw=58.943 cell_area_um2=5096.6
   make signoff-slice-eco                   SIGNOFF PASS pcu_slice_eco: 31 passed (09:01 to 09:25 UTC)
     setup_slack_ns=0.003491 hold_slack_ns=0.001497 power_mw=59.09 cell_area_um2=5096.7

``record`` passed in both, so every recorded figure of both states came out
again. The first was started as ``signoff run -j 7 signoff/pcu_slice.toml
--out build/signoff/slice``, the command of ``make signoff-slice`` without
make, so that no second make stood over the slice's folder while the first
was building the top.

The top's flow ended its detailed routing with 0 violations after 2:10:11
(eight threads, GDS at 11:36 UTC); the routing ECO then started. On that
base route, with the flow's extraction, the clock references were logged in
scratch sessions (``flow/common/clock_reference.tcl``; a top session with
both corners, and ``scripts/flat_timing.tcl`` at SS and FF in ``func``,
12:10 UTC):

.. code-block:: text

   top's own session   u_fanout_north/row_sample[52]   SS 819.7 ps   FF 527.4 ps  (mean of 1,254 registers 819.5 / 526.8)
   flat, SS            g_slice[6].u_slice/u_line_store...slot_sample[6]   902.7 ps  (mean of 32,790)
   flat, FF            g_slice[1].u_slice/u_filter.u_reduce.pair_carry[18]  567.2 ps

So on the base route the flat reference lies 83.0 ps later at SS and
39.8 ps later at FF. The later reference at FF makes input hold better
flat, not worse, so it does not explain the 3.7 ps hold miss at FF of the
earlier build, whose cause is not known; the hold shift of commit 5887fa0
stands as a margin for it, not as a measured shift. The SS shift on the
base route is 32 ps more than ``TOP_FLAT_INPUT_SHIFT`` (51 ps, measured on
the fix stage of an earlier layout); whether it stays so after the routing
ECO's route of every net is to be read from the same lines on its
database before ``eco_flat`` runs. Those flat sessions, on the base route
before any ECO stage, missed at SS (setup -115.2 ps, hold -4.7 ps) and at
FF (hold -25.9 ps), as the base route did in the earlier build.

CI (``.ci/run`` on a clean clone of commit afd3232 with an empty HOME, at
nice 10 beside the top's detailed routing and routing ECO, load average 12)
passed in 1,529 s.
