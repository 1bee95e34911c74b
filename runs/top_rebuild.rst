=========================================================
Top rebuilt from an empty build folder, closed at freeze
=========================================================

The top that signed off up to release 1.1 was not what the committed make
files build: its placement is older than later commits to its placement hooks
and constraints (``runs/clean_checkout_signoff.rst``). A second checkout
(``/work/rebuild``, its ``build/`` a link to an empty folder,
``/var/cache/pcu-rebuild``) had run ``make signoff`` from commit b5bb7c5: the
slice came out byte for byte equal to the kept one, and the top's flow, at
the make files' four threads, routed a new layout with no violation
(22,038 components after placement against the kept 23,316). This record
covers that top from its routing ECO on, in the same checkout brought up to
each commit named below. Every ECO stage of the top here ran at eight threads
(``make TOP_THREADS=8 ...``; the thread count is not among a stage's
settings). Timing figures marked "flow view" are the stages' own reports: the
top's constraints, the slices by their timing views and the flow's extraction.

Routing ECO: a split by name
============================

The routing ECO shares the gather's widest load-enable net among three copies
of its driver. It named that driver, ``u_gather/place7675``, a buffer that
placement's repair creates and names. In the rebuilt layout that name is a
one-load buffer on another net, and the first run (commit b5bb7c5, stopped at
the end of the previous session) logged::

   [INFO FLW-0957] eco_route: 1 loads of u_gather/place7675 shared among 1 copies

Commit 88fd595 names the synthesized gate instead (``TOP_ECO_SPLIT =
u_gather/_563_ 3``, the load enable's OR5 from ``env_ready``) and finds the
widest buffer net in its fan-out by query. On the kept top's base that is
again ``place7675`` (60 loads), so the kept ECO's choice stands; on the
rebuilt one it is ``place7497``::

   [INFO FLW-0957] eco_route: 63 loads of u_gather/place7497 shared among 3 copies

The stage (``make TOP_THREADS=8 top-eco-fix-final`` at 88fd595, 03:33 to
04:49 UTC on 28 December) then
routed every net again in one attempt, 64 minutes of detailed routing::

   func, SS and FF, flow parasitics for unchanged nets and placement estimates for the others
                                          before bus chains   repaired
   setup worst slack at slow (ps)            2.6       10.7       10.7
   hold worst slack at fast (ps)            -8.9       -8.0        5.3
   slew violations                            69         29          0
   capture bus: 399 repeaters removed, 817 buffers placed along the channel
   drivers upsized for slew: 86, split buffers: 3
   cells added 898, removed 399, moved or resized 86, nets changed 1403, nets routed 10609

The swap ECO swapped 91 cells (setup +3.3 to +8.7 ps, hold -13.8 to +4.9 ps,
flow view), and the fix stage added 21 slew repeaters and routed their 42
nets among held ones in three attempts (setup +10.2 ps, hold +4.9 ps).

Flat timing after the fix stage
===============================

Flat timing, with the flow's extraction of both levels standing for both
corners (``make flat-timing`` on a folder of links to the fix stage's
``6_final.v`` and ``6_final.spef``; the signed-off slice), missed in two
places:

.. code-block:: text

   SS     func      -41.0       -886.8        38      26.4          0.0         0  violated
   SS     shift     465.6          0.0         0      26.4          0.0         0  met
   FF     func      146.9          0.0         0      -8.8        -51.6        12  violated
   FF     shift     728.4          0.0         0      -8.8        -51.6        12  violated

Setup at SS failed on the paths from ``env_ready`` through the gather's load
enable, as on the kept top, although here the load-enable buffers stand by
their driver (``place7500`` at 403, 377 um for 52 loads). The cause is the
input budget's reference: the same path read in the top's own session starts
its 500 ps budget at 867.0 ps, the mean clock arrival at the top's registers,
and meets by 9.1 ps; flat timing starts it at 917.1 ps, the mean over the
slices' registers as well, and misses by 41.0 ps:

.. code-block:: text

     917.1 1417.1 ^ input external delay
      21.7 1441.1 ^ input287/Y (BUFx2_ASAP7_75t_L)
      27.4 1468.5 ^ u_gather/hold10379/Y (BUFx2_ASAP7_75t_R)
      26.0 1494.5 ^ u_gather/hold10443/Y (BUFx2_ASAP7_75t_R)
      30.4 1524.9 ^ u_gather/hold10573/Y (BUFx2_ASAP7_75t_R)
      59.7 1601.9 v u_gather/_563_/Y (OR5x2_ASAP7_75t_SL)
      39.4 1668.8 v u_gather/place7500/Y (BUFx12f_ASAP7_75t_SL)
      26.7 1752.7 ^ u_gather/_924_/Y (OA211x2_ASAP7_75t_SL)
     767.3 1767.3   clock network delay (propagated)
     -41.0   slack (VIOLATED)

Hold at FF failed on 12 endpoints, the input registers of slice 5
(``in_sample_q``) behind ``u_fanout_north/row_sample``, which the top's own
timing meets through the slice's model.

Four stages after the fix stage
===============================

Each is a make stage on the route before it, with its own settings file
(``build/settings``), as a flow variant in ``flow/pcu_top/eco.mk``.

1. Flat swap round (``eco_flat``, commit 3f56d75; the kit-update ECO ends
   with the same kind): Vt swaps with the core inputs' budgets 51 ps tighter
   (the 50.1 ps between the two references, rounded up). It made the four
   non-SLVT cells of the worst path SLVT, ``input287`` and the three hold
   buffers on ``env_ready``, and left the paths 5.7 ps short in that view.
2. Hold trim (``eco_trim``, ``flow/pcu_top/hold_trim.tcl``, commits a990a25
   to 2a92e81): a hold buffer on a path still short goes, where hold through
   it at FF keeps 5 ps beside its own delay. The first run stopped on an
   undefined corner (STA-0102). In the second the resizer refused the removal
   (``RSZ-0097 ... cannot be removed``) while the script reported it removed,
   and that run was stopped before its route was used; the script now removes
   the buffer through the database, without the resizer, and fails if it
   stays. The third::

      [INFO FLW-0941] hold_trim: u_gather/hold10379 (BUFx2_ASAP7_75t_SL) removed from a path -5.700 ps short at SS, hold at FF 15.685 ps through it, its delay 9.549 ps
      setup worst slack at slow (ps)           -5.7        7.8
      hold worst slack at fast (ps)             4.9        4.9

   Its one merged net routed clean in one attempt. Flat timing then moved
   its worst setup path to slice 0's reset register, 30.0 ps short: slice
   0's ``rst_n`` sees 261.5 ps of slew at SS at the end of a 34.7 fF net,
   and the top's view, through the slice's model, meets it by 46.1 ps.
3. Slice-input repeaters (``eco_block``, commit d9ad2e0): the fix stage's
   block repeaters for slice inputs over 250 ps of slew with under 60 ps of
   setup in the top's view. It found that one input, added its repeater and
   a slew repeater, and routed four nets clean in one attempt. Flat timing:
   setup -12.8 ps at SS on the same register, hold -8.8 ps at FF on the same
   12 endpoints.
4. Flat timing's own swap round (``eco_flat_swap``, commits 1927171 to
   3e5dc62): flat sessions at SS in ``func`` and at FF in ``func`` and
   ``shift`` (``scripts/flat_timing.tcl`` with a hook that runs
   ``flow/pcu_top/flat_swaps.tcl``) list the top's own cells on every path
   short of 3 ps, from the endpoint back to the launching register: LVT and
   RVT cells for their SLVT twins at SS, SLVT and LVT cells and the launching
   register for RVT at FF. ``flow/pcu_top/flat_swaps_apply.tcl`` then makes
   each swap where the top's own timing keeps the other check's margin (hold
   2 ps at FF for a setup swap, setup 2 ps at SS for a hold swap). The first
   version also listed the launching clock's tree (18 cells for one path,
   ``clktrunk_root`` among them) and was stopped before its swaps; the walk
   now ends at the launching register. The second listed one Vt step for
   hold, an SLVT inverter to LVT on each of the paths into slice 5, too
   little for 8.8 ps, and was stopped before its swaps as well; hold swaps
   now go to RVT and take the launching register along::

      FLAT-TIMING NOTE SS func: 1 paths short of 3 ps, 4 top cells listed for swaps
      FLAT-TIMING NOTE FF func: 17 paths short of 3 ps, 34 top cells listed for swaps
      [INFO FLW-0946] flat_swaps: for setup 4 swapped, 0 undone; for hold 34 swapped, 0 undone

Flat timing of that last stage, with the flow's extraction as above:

.. code-block:: text

   SS     func        8.5          0.0         0      26.4          0.0         0  met
   SS     shift     465.6          0.0         0      26.4          0.0         0  met
   FF     func      167.7          0.0         0       0.4          0.0         0  met
   FF     shift     728.4          0.0         0       0.4          0.0         0  met

So flat timing at freeze passes on the rebuilt top with the flow's
extraction, hold at FF by 0.4 ps. The figures with sign-off's extraction
follow below. The flat swap round is the top that signs off
(``TOP_FINAL_RESULTS``, the ``variant`` of ``signoff/pcu_top.toml``) and the
start of its kit-update ECO (``frozen_variant`` of
``signoff/pcu_top_eco.toml``).

An early sign-off read of the slice-input repeaters' route
(``signoff run signoff/pcu_top.toml -j 6 --out build/signoff/top_block``)
passed every check it reached, the timing checks, clocks, power, gate
simulation, LVS, routing and IR drop among them; it was stopped during the
deck, to free its threads for the sign-off of the last stage.

Sign-off of the rebuilt top
===========================

``make signoff-top SIGNOFF_RECORD=--record`` in that checkout (commit
3e5dc62, ``build/signoff/top``, 08:37 after 80 minutes at eight threads, the
deck 61 of them)::

   SIGNOFF PASS pcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt top (eco_flat_swap)
     - kept top of release 1.1 (eco_fix, ``top_v7``)
   * - setup at SS, func
     - +57.3 ps (``cap_in[32]``)
     - +6.9 ps
   * - hold at FF, func and shift
     - +4.9 ps
     - +2.3 ps
   * - setup at SS, shift
     - +465.6 ps
     - +410.4 ps
   * - port registers, SS, TT, FF
     - 11.0, 7.9, 14.1 ps
     - 13.9, 10.1, 16.3 ps
   * - clock slew at TT
     - 21.0 ps
     - 26.0 ps
   * - signal slew at SS
     - 0 pins over, worst 314.7 ps
     - 0 pins over, worst 314.9 ps
   * - static drop, VDD and VSS
     - 1.61%, 1.50%
     - 1.61%, 1.50%
   * - power in the workload, TT
     - 483.0 mW (estimate)
     - 484.3 mW (estimate)
   * - cell area (top's own), wire length
     - 1,428.6 um2, 397,110 um
     - 1,700.0 um2, 458,314 um
   * - routing, LVS, deck
     - 0 markers, passes, no class beyond the stock ones
     - the same

``--record`` wrote these figures to ``runs/signoff.csv`` in place of the kept
top's. The flat timing above used this run's netlist and extraction. The
frozen hand-off views were written again from this top (``make
views-frozen``). Its kit-update ECO follows in the next section.

Kit-update ECO of the rebuilt top
=================================

``make TOP_KIT_ECO_THREADS=6 top-kit-eco`` in the same checkout, at commit
de46ef6 and then 0fceaa5 (which changed only the README), ran the eight
stages of ``eco/top_eco.mk`` on the rebuilt top (``eco_flat_swap``) at six
threads, with the kit-ECO slice's views. Its first three stages ran in one
session (07:18 to 09:24); that session's stop ended the fourth, and the same
command run again in the next restarted at the fourth stage, since the first
three stages' inputs and settings were unchanged (10:17 to 13:52). The
stages were written for the kept top of release 1.1 (``runs/top_kit_eco.rst``)
and ran here unchanged. Figures are each stage's own report (flow view):

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - setup at SS before, after (ps)
     - hold at FF before, after (ps)
   * - ``kit_eco``
     - banned instances found: 0 SLVT flops, 0 ``XOR2xp5``, 0 ``XNOR2xp5``
       (the kept top had 29 SLVT flops); 11 drivers resized for slew
     - +39.5, +39.5
     - +5.5, +5.5
   * - ``kit_eco_fix``
     - 13 slew repeaters, every net routed again, 3 route attempts
     - +39.5, +39.5 (placement estimates)
     - +5.5, +5.5
   * - ``kit_eco_swap``
     - 35 Vt swaps on the new route's extraction
     - +26.6, +26.6
     - -3.9, -3.9 (2 endpoints)
   * - ``kit_eco_refix``
     - 54 slew repeaters and 41 hold cells, every net routed again, 2
       attempts
     - +26.6, +26.6
     - -3.9, +9.7 (placement estimates)
   * - ``kit_eco_trim``
     - 16 Vt swaps
     - +13.5, +13.5
     - +3.1, +3.1
   * - ``kit_eco_final``
     - 13 slew repeaters among held nets, 8 route attempts
     - +13.5, +13.5
     - +3.1, +3.1 (SS and FF)
   * - ``kit_eco_close``
     - 2 slew repeaters and 14 repeaters at slice inputs with slow edges,
       among held nets, 4 route attempts
     - +6.2, +6.2
     - +3.4, +3.4 (SS and FF)
   * - ``kit_eco_flat``
     - 125 Vt swaps with the core inputs' budgets 48 ps tighter
     - +6.2, +2.1 (tightened budgets)
     - +3.2, +3.2

On its own final extraction ``kit_eco_flat`` times at setup +6.2 ps at SS
and +183.8 ps at FF, hold +12.5 ps at SS and +3.2 ps at FF in ``func``,
setup +451.2 ps at SS in ``shift``, no slew or capacitance violation
(``timing_after_*.rpt``). ``make top-kit-eco-count``: no banned instance at
the top or in the slice.

Flat timing before the last stages
----------------------------------

With the fix stage's route in hand (09:24), flat timing ran on it (flow's
extraction with the updated rules, the kit-ECO slice's sign-off netlist and
extraction, ``build/flat_kit_early``): setup at SS in ``func`` missed by
21.0 ps on 44 endpoints, and hold at FF by 3.9 ps on 4 (a miss that the
top's own timing shows too, and that ``kit_eco_refix`` mends). The setup
misses were of two kinds: capture-bus inputs into the west capture stage
(``cap_in[106]`` -21.0 ps), of the kind that ``kit_eco_flat`` judges as flat
timing does, and one path from the south fanout row's reset register to
slice 0's reset register, -15.0 ps flat against +40.1 ps in the top's view.
That path runs east from the register (x = 408 um) to the row's reset
inverter (622 um), which also drives slice 3, and back west past the
register to slice 0 (231 um), every cell on it SLVT already. A script that
gives the path's load of such a shared cell a copy of its own, placed on the
way, was written and run once on that database outside the make files: the
top's view of the path went from +40.1 to +144.2 ps (placement estimates
for the three nets that changed). It was not needed: on ``kit_eco_flat``,
flat timing with the flow's extraction (``build/flat_kit_early2``) met every
run (setup +12.7 ps at SS, hold +3.2 ps at FF), since the later stages'
repeaters and swaps took up the difference. The script is not in the make
files.

Sign-off on the updated kit
---------------------------

``make signoff-top-eco SIGNOFF_RECORD=--record`` (``build/signoff/top_eco``,
eight threads, 14:23 to 15:07, the deck 43 minutes of it)::

   SIGNOFF PASS pcu_top_eco: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt top after the kit update (``kit_eco_flat``)
     - kept top after the kit update (release 1.1)
   * - setup at SS, func
     - +6.0 ps (output ``cap_out[18]``; +50.3 ps between registers,
       ``cap_in[67]``)
     - +12.6 ps (``cap_out[18]``)
   * - hold at SS, TT, FF (both modes)
     - +15.1, +10.8, +3.2 ps
     - +1.4, +1.3, +5.2 ps
   * - setup at SS, shift
     - +451.2 ps
     - not in its record
   * - port registers, SS, TT, FF
     - 28.8, 20.4, 15.3 ps (mean 853.8 ps at SS)
     - within 30.4 ps (mean 833 ps)
   * - clock slew at TT
     - 23.2 ps
     - 24.7 ps
   * - signal slew at SS
     - 0 pins over, worst 314.7 ps
     - 0 pins over
   * - static drop, VDD and VSS
     - 1.61%, 1.50%
     - 1.61%
   * - power in the workload, TT
     - 484.6 mW (estimate)
     - 485.8 mW (estimate)
   * - cell area (top's own), wire length
     - 1,442.8 um2, 398,645 um
     - 1,722.2 um2, 458,817 um
   * - against the frozen top (``[frozen]``)
     - 137 cells added, 187 resized, none moved or removed, 9,130 nets
       rerouted; logic, ports, pins, pin order, outline and clock tree
       unchanged
     - 237 added, 128 resized, 4 moved, none removed, 9,004 nets rerouted
   * - routing, LVS, deck
     - 0 markers, passes, no class beyond the stock ones
     - the same

``--record`` wrote these figures to ``runs/signoff.csv`` in place of the
kept top's. ``make targets-top TARGETS_OUT=build/targets_eco
TARGETS_TOP_FINAL_DB=...kit_eco_flat/6_final.odb``: SLVT 17.3% of the top's
cells (1,756 of 10,151), every target met. ``make views-eco`` wrote the
hand-off views after the kit update from this top and the kit-ECO slice
(insertion 845.6, 657.6 and 553.9 ps at SS, TT and FF in
``pcu_top_*.insertion``).

The project's scripts of ``make signoff`` ran in the same checkout at commit
0fceaa5 (``make -k targets scan-shift-top scan-shift-top-test``): ``make
targets`` met every target at both levels; the top's scan shift on the
frozen top's netlist with the slice's passed (``SCAN-SHIFT PASS 68 chains,
32816 flops, 668 steps``), and its failing case (two slice chains crossed)
was rejected as it must be. With this, every part of ``make signoff`` has
passed in this checkout, each as its own make target; the one command has
not run whole.

``signoff run --release`` on the rebuilt top, at freeze and after the kit
update, was started side by side (seven threads each, ``--out`` folders of
their own) at 15:42; the disk of the machine filled at about 15:55, with
old folders of earlier runs on it, and both runs were stopped unfinished.
Neither has a verdict; they are to run again with the whole ``make signoff``.
A top sign-off folder takes about 5 GB when it ends.

Whole ``make signoff`` and ``--release`` on the rebuilt top
===========================================================

All runs below are in the rebuild checkout at commit cdd9dd1, whose design,
flow and sign-off files are those of the release commit; a dry run of each
part of ``make signoff`` first (a shell that prints each recipe line instead
of running it) showed that no stage would be built again, so each part
judged the databases recorded above.

First whole run (16:28 to 18:47, eight threads, ``--record``). The frozen
slice (SIGNOFF PASS, 28 checks), the frozen top (SIGNOFF PASS, 29 checks) and
the slice's kit-update ECO (SIGNOFF PASS, 30 checks) passed, and so did flat
timing at freeze (the figures above), ``make targets`` and the top's scan
shift with its failing case. Flat timing after the kit update printed
FLAT-TIMING PASS with the figures above too, but it read the sign-off
folder of the top run that had been stopped, so it is not counted. The top's kit-update ECO did not end:
its ``signoff`` process (10.9 GB) was stopped by the kernel's out-of-memory
killer after 439 s of checks, since the two ``--release`` runs below ran on
the machine at the same time (three top sign-offs in 47 GB). The make
printed ``sign-off exit codes: slice 0, top 0, on the updated kit slice 0
and top 2, project scripts 0``. That top had passed every check it reached.

``signoff run --release`` of the frozen top, first try (16:29, six threads,
beside the whole run): SIGNOFF FAIL on ``levels`` (``pcu_slice: no run of
its own has judged this GDS``) and ``record`` (``power_mw: 11.471, recorded
as 483.01``). Cause: the whole run had just started the slice's sign-off,
which empties ``build/signoff/slice``, and the top's run reads the slice's
verdict and power from there as it starts. Every other check passed. A top
run must not start while its slice's sign-off folder is being written.

``signoff run --release`` again, each once the slice's sign-off that it
reads had ended (17:52, six threads each, side by side):

.. code-block:: text

   SIGNOFF PASS pcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcu_top_eco: 32 passed; not applicable: antenna, rebuilt

Both ``record`` checks passed (20 of 20 figures within their bounds of
``runs/signoff.csv``): at freeze setup +57.3 ps, hold +4.9 ps, 483.0 mW
(estimate), cell area 1,428.6 um2; after the kit update setup +6.0 ps, hold
+3.2 ps, 484.6 mW (estimate), cell area 1,442.8 um2. ``drc`` took 3,826 s
of each run.

Second whole run (18:48 to 21:31, eight threads, ``--record``), with the
two ``--release`` runs ending at about 19:05 and a CI run beside it from
19:05 to 19:24:

.. code-block:: text

   SIGNOFF PASS pcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS pcu_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   FLAT-TIMING PASS   (freeze: setup +8.5 ps SS, hold +0.4 ps FF)
   FLAT-TIMING PASS   (kit update: setup +12.7 ps SS, hold +3.2 ps FF)
   targets pcu_slice: all targets met
   targets pcu_top: all targets met
   SCAN-SHIFT PASS 68 chains, 32816 flops, 668 steps
   scan_shift.py rejects the top with two slice chains crossed
   sign-off exit codes: slice 0, top 0, on the updated kit slice 0 and top 0, project scripts 0

The four ``--record`` runs left ``runs/signoff.csv`` unchanged. So one
``make signoff`` gives SIGNOFF PASS at both levels in both states, and flat
timing and the project's scripts pass, on the top that the make files build
from an empty folder. Release 1.2 is declared on it.

The release commit (67a3d52) differs from cdd9dd1 in CI recipes, a CI check
and its failing case, and documents. The same dry run of each part of
``make signoff`` in the rebuild checkout at 67a3d52 listed only the sign-off
runs and the project's scripts, which always run, and no stage to build
again.
