=====================================
Sign-off from a clean checkout
=====================================

``make signoff`` runs ``signoff run`` whole on both levels at freeze and on
the kit-update ECO of both, then flat timing of both states, ``make targets``
and the top's scan shift. Until now every sign-off figure came from runs
started one by one on this machine's build folder, with ``-o`` flags that kept
make off stages whose scripts had new dates. This record covers the change
that lets make judge stages by content, the run of ``make signoff`` from a
clean checkout that followed it, and a rebuild from an empty build folder
that was started beside it.

Stages judged by content
========================

A new checkout gives every file a new date, so a make that compares dates
redoes every stage of a kept build folder, and the kit-update ECO of the top
alone takes many hours. Commits 2ae828b and dcc2bda changed that:

- A stage names each committed file that it reads by a stamp,
  ``build/stamps/FILE.sha256``, which make rewrites only when the file's
  content changes (``src`` in the ``Makefile``). A stamp whose file has a new
  date is checked again on every run, which costs a ``sha256sum``; its date
  moves only with the content, so the stages after it are not redone.
- The flow's make line of each level and of each kit-update work area goes
  into a settings file without the checkout's path and without the thread
  count (the flow's variables file holds neither), and that file, rewritten
  only when its text changes, stands for the line in the variables file's
  prerequisites. Before, the variables file depended on the level's make
  file by date, and the top's kit-ECO settings held the checkout's absolute
  path.

Reading the recipes that a build of the whole top kit-update ECO would run
(``make -n`` with the first stage's result named new) showed a fault of the
chain as written, fixed in commit b5bb7c5: make hands a target's own
variables to its prerequisites, so the settings of the later fix stages
(``kit_eco_refix``, ``kit_eco_final``, ``kit_eco_close``: slew target, hold
margin, slice-input repeaters, moves) would also have reached
``kit_eco_fix`` and ``kit_eco_refix`` when the last stage is built from an
empty folder. Each stage was built alone when it was the last one, so the
databases here did not get them. The settings are now ``private`` to their
stage, and the same ``make -n`` shows each stage with its own.

``make ci`` on a clean clone of b5bb7c5 with an empty ``HOME`` passed in
1,165 s, beside the two runs below (load average 13 on 15 cores; lanes: slice
placement 457 s, top placement 423 s, top bench 725 s), and on one of
a48b977 in 1,230 s beside the rebuild (load average 5 to 6).

Taking in the kept build folder
===============================

The build folder's stage results were taken in once, by the steps below, when
the stamps came in:

#. A stamp was written for every committed file under ``flow``, ``eco``,
   ``constraints``, ``rtl``, ``tests``, ``scripts`` and ``designs``, from
   the files of commit 2ae828b, dated before every result.
#. The settings files were written by their rules (``make
   build/pcu_slice/settings.txt`` and the others) and dated back as well.
#. ``make -t`` on ``signoff-slice signoff-top signoff-slice-eco
   signoff-top-eco views``, with make's shell replaced by one that only
   records each command, dated every stage result after its prerequisites in
   the order of the chain, without running a recipe (a recipe that calls
   ``$(MAKE)``, which ``-t`` would still run, only went into the record).
#. The same targets made with that recording shell then named only the
   ``signoff run`` commands, the kit-update ECO's timing and banned-cell
   reports and the phony steps before them.

That is a statement, not a check, that each kept result is what the
committed scripts make. What is known against it:

- The slice's placement (``3_place.odb``) was written again on 26 December
  at 21:32, by a run that was stopped in the clock tree step; the slice's
  clock tree, route and ECO come from the placement before it, made by the
  same flow files (no commit touched the slice's synthesis, floorplan or
  placement inputs between the two). The rebuild below made a placement
  equal to the kept one byte for byte, and a final DEF and netlist of the
  slice's ECO equal to the kept ones.
- The slice's timing views for the top were written again after the top was
  synthesized from them (``flow/common/write_views.tcl`` changed on
  27 December, to one session a corner). The top's synthesis reads the
  slice's Liberty view as a black box, and the top signs off on the views as
  they stand.
- Several of the top's ECO scripts (``eco_fix.tcl``, ``held_route_mend.tcl``,
  ``eco_swap.tcl``, ``route_check.tcl``) gained options after the stages
  that read them were built; each option is off unless a stage sets it, and
  the earlier stages do not. This was read in the diffs, not run again.
- The top's routing ECO, swap ECO and fix stage ran at eight threads
  (``Using 8 thread(s)`` in their logs), where ``TOP_THREADS`` defaults to
  four; the stages of the top's kit-update ECO ran at three, four and eight
  threads, where ``TOP_KIT_ECO_THREADS`` defaults to three, and the sixth (``kit_eco_final``) ran its attempts 7 to 9
  outside make, with the stage's commands (``top_kit_eco.rst``). The make files now pin no count per stage
  beyond their defaults.
- The kept top's placement is older than the commits of later changes to
  its placement hooks and constraints, and a rebuild from empty does not
  give it again, at four threads or at the six that it ran at (next
  section).
- ``build/pcu_top`` is now a link to the work area of the fifth route
  (``build/pcu_top_v5``), so that the default ``TOP_WORK`` finds it.

The run
=======

``make signoff SIGNOFF_RECORD=--record`` ran in ``/work/main``, a checkout
with no change against its commit, on the kept build folder (linked from
``build/``), from 22:42 to 01:41 (10,749 s at eight sign-off threads, beside
the rebuild below and a CI run). The checkout was at dcc2bda when the
slice's sign-off started and at b5bb7c5 for the rest; the two differ only in
``eco/top_eco.mk`` (the ``private`` settings above), which changed no stage
of this run. No stage was built: make ran the four ``signoff run``
commands, the kit-update ECO's timing reports and banned-cell counts, and the
project's scripts. Its own closing line::

   sign-off exit codes: slice 0, top 0, on the updated kit slice 0 and top 0, project scripts 2
   make: *** [Makefile:166: signoff] Error 1

.. list-table::
   :header-rows: 1

   * - step
     - folder
     - verdict
     - setup, hold (ps)
   * - ``signoff run`` on the slice at freeze
     - ``build/signoff/slice``
     - SIGNOFF PASS, 28 checks
     - +7.8, +3.4
   * - ``signoff run`` on the top at freeze
     - ``build/signoff/top``
     - SIGNOFF PASS, 29 checks
     - +6.9, +2.3
   * - ``signoff run`` on the slice's kit-update ECO
     - ``build/signoff/slice_eco``
     - SIGNOFF PASS, 30 checks
     - +3.5, +1.5
   * - ``signoff run`` on the top's kit-update ECO (``kit_eco_flat``)
     - ``build/signoff/top_eco``
     - SIGNOFF PASS, 31 checks (``drc`` took 3,215 s)
     - +12.6, +1.3
   * - ``make flat-timing`` (freeze)
     - ``build/flat``
     - FAIL: SS ``func`` setup -41.1 ps on 54 endpoints; SS ``shift``, FF ``func`` and ``shift`` met
     - -41.1, +2.3
   * - ``make flat-timing-eco``
     - ``build/flat_eco``
     - PASS at SS and FF in both modes
     - +7.0, +1.4
   * - ``make targets``
     - ``build/targets``
     - every target met at both levels (top SLVT 16.4%)
     - -
   * - ``make scan-shift-top``, ``scan-shift-top-test``
     - ``build/checks``
     - 68 chains, 32,816 flops, 668 steps pass; the crossed-chain case fails as it must
     - -

The figures that ``--record`` wrote to ``runs/signoff.csv`` are the ones
already committed there, value for value, and so are the flat timing
summaries (``build/flat`` equals ``build/flat_v7``, ``build/flat_eco`` equals
``build/flat_eco_flat``). Each sign-off read the databases that the earlier
records name, so this run confirms them from a clean checkout; it rebuilt
nothing. The one miss is flat timing at freeze (``flat_timing.rst``), which
makes ``make signoff`` end with an error.

A rebuild from an empty folder
==============================

A second checkout of b5bb7c5 (``/work/rebuild``, its ``build/`` a link to an
empty folder, ``/var/cache/pcu-rebuild``) ran ``make signoff`` from 22:56,
at the make files' default thread counts (four for each level's flow, eight
for sign-off). It was started at dcc2bda and restarted at b5bb7c5 in the
slice's clock tree step; the stamps let the second make take the first one's
synthesis, floorplan and placement as they stood.

- The slice, from RTL through its ECO to GDS, came out equal to the kept
  one: ``3_place.odb``, and the ECO's ``6_final.def`` and ``6_final.v``, are
  byte for byte the files of the kept build folder, and its ECO report is
  the same. Its sign-off (``build/signoff/slice`` there, without
  ``--record``) is SIGNOFF PASS with 29 checks: the 28 above and the record
  check, which compared its figures with ``runs/signoff.csv`` and found them
  equal (setup +7.8 ps, hold +3.4 ps, 58.9 mW).
- The top came out equal to the kept one through its floorplan (the
  synthesized netlists differ only in the checkout's path in source
  attributes, and the DEFs written from ``2_floorplan.odb`` are equal) and
  differs from placement on:
  22,038 components after placement against 23,316, and 24,362 after the
  clock tree against 25,616. Every stage of the kept top's flow ran at six
  threads (``Using 6 thread(s)`` in each log), where the make files'
  default is four, but that is not the cause: the placement stage run
  again at six threads from the rebuild's floorplan
  (``make TOP_WORK=build/top_place6 TOP_THREADS=6 .../3_place.odb``, 271 s)
  wrote a DEF equal to the four-thread one, 22,038 components. The kept
  placement (26 December, 14:19) is older than the commits of two changes
  to the placement hooks (86519c0, c83a10c) and, with its clock tree
  (19:35), older than one or both of two changes to
  ``constraints/pcu_top.sdc`` (aa00183, e75543a), so it comes from inputs
  other than the committed ones. The top that signs off is therefore not
  what the committed make files rebuild from empty: the rebuilt top
  is a new layout, which its routing ECO, swap ECO and fix stage, and then
  the kit-update ECO, must close afresh. Its detailed route ended with no
  violation (``Number of violations = 0``), and its routing ECO was running
  when this record was written.

The top's ECO stages, the kit-update ECO of both levels and their sign-off
had not been reached when this record was written. A make in that checkout
takes up from the stages it has finished.
