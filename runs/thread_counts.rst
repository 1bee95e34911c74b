=======================================
Thread counts of the released stages
=======================================

Detailed routing, placement and repair need not give the same database at
another thread count. The released top's ECO stages ran at eight threads
and its kit-update ECO at six (``runs/top_rebuild.rst``), while the make
files defaulted to four and three and kept the count out of every stage's
settings. A plain ``make signoff`` from an empty build folder would then
have built the top's ECO stages at other counts than the release, and a
kept build folder would have passed any count for the released one.

The change
==========

Commit 87abeef pins each stage to the count that built the released
database and makes that count a setting of the stage:

.. list-table::
   :header-rows: 1

   * - stages
     - variable
     - count
   * - the slice's flow from synthesis to GDS, its Vt swap ECO, its views
     - ``SLICE_THREADS``
     - 4
   * - the top's flow from synthesis to GDS except detailed routing, the
       hand-off views
     - ``TOP_THREADS``
     - 4
   * - the top's detailed routing and fill (``5_route.odb``), from the
       layout of commit 85a168a on
     - ``TOP_ROUTE_THREADS``
     - 8
   * - the frozen top's ECO stages (``eco_route``, ``eco``, ``eco_fix``,
       ``eco_flat``, ``eco_trim``, ``eco_block``, ``eco_push``,
       ``eco_flat_swap``, ``eco_close``), each with its final report and GDS
     - ``TOP_ECO_THREADS``
     - 8
   * - the slice's kit-update ECO
     - ``SLICE_KIT_ECO_THREADS``
     - 4
   * - the top's kit-update ECO, every stage
     - ``TOP_KIT_ECO_THREADS``
     - 6 (was 3)
   * - sign-off
     - ``SIGNOFF_THREADS``
     - 8

Every stage that builds a database depends on a settings file,
``build/settings/threads/VARIABLE.txt``, that make rewrites only when the
count changes, so a make at another count builds the stage again. The
frozen top's ECO stages had taken ``TOP_THREADS`` before and now take
``TOP_ECO_THREADS``, so that ``make TOP_THREADS=8`` no longer moves the
top's flow stages as well. CI's checks of the placed slice ran with
``SLICE_THREADS=3``, which would now build the placement again, so they take
a count of their own (``SLICE_CHECK_THREADS``).

Taking in the released build folder
===================================

The released databases sit in the rebuild checkout's build folder
(``/work/rebuild``, ``/var/cache/pcu-rebuild``). Their stages predate the
thread settings files, so the five files were written once with the counts
above and dated 27 December 12:00, before every stage result. Commit 7511b01
changed comments alone in five stamped flow files (the two clock trunk
scripts, both clock tree settings files and the hold trim), keeping each
file's line count; their stamps were written with the new contents and
dated back to the old stamps' dates. This is a statement, and the checks
below stand behind it.

Dry runs at the pinned commit
=============================

Both dry runs replaced make's shell with one that records each recipe line
and runs only content stamps, settings files and the project's own
sub-makes, never the flow's.

A dry run of ``make signoff`` at 87abeef built nothing: it named only the
platform copies, folders, the four ``signoff run`` commands, the kit-update
ECO's reports and banned-cell counts, flat timing, ``make targets`` and the
top's scan shift, as at release 1.2.

A second dry run with ``-B`` (every target taken as out of date) gave the
command line of every stage. 137 of its lines carry a thread count, as
``-threads N`` or ``NUM_CORES=N``. Each was compared with the lines
``Using N thread(s)`` in the released stage's own logs (``logs/asap7/...``
of each work area): none differs.

.. code-block:: text

   distinct lines   count   stages
               29       4   slice flow, slice ECO and kit ECO, top flow, views,
                            netlists for scan shift
               21       8   frozen top's ECO stages with their final reports and GDS
               29       6   top's kit-update ECO stages with their reports and GDS
                1       -   flat timing's sta sessions print no count (4 by the make files)

The first form of that ``-B`` dry run let the project's sub-makes keep
their output redirections. It emptied 36 wrapper logs of the released
build (``build/pcu_top/*.log`` and the kit-update ECO's ``6_finish.log``
and ``6_gds.log``), which held the flow's output a second time. The stage
logs under ``logs/asap7`` that the comparison reads were not touched, and
the recording shell now drops the redirections.

The routing ECO again at its pinned count
=========================================

The top's routing ECO routes every signal net again, so it is the stage
whose result the count is most likely to move. It ran again at 87abeef
(``make TOP_WORK=/var/cache/pcu-repeat/pcu_top top-eco-route``, eight
threads by default) in a work area of its own, holding copies of the
released top's flow results with their dates. Make rebuilt only the
variables file of the new work area and the stage itself, which took
3,355 s (the released run took 64 minutes to its database, 60 of them in
detailed routing). The repeat's report equals the released one line for line::

   cells added 898, removed 399, moved or resized 86, nets changed 1403, nets routed 10609
   route attempts: 1

Its ``5_route.odb`` is byte for byte the released one, and so is the DEF
written from each (38,925,306 bytes), as are the lists of routed nets. The
stage's log differs from the released one only in the paths that it
prints and in its run times.

The plain make signoff from an empty folder
===========================================

``make signoff`` with nothing on the command line started at release 1.3
(tag ``v1.3``) in a clean clone with an empty build folder at 04:17 UTC on
29 December. Its slice synthesis, floorplan and placement, and the
synthesized netlist, came out byte for byte equal to the released ones. It
was in the slice's detailed routing when the session ended, which ended
the run; no later stage ran. The build machine was then replaced, and the
released build folder went with it.

The run was not started again at release 1.3, because the top's RTL
changed at commit 85a168a (``runs/sequencer_enable.rst``) and the top is
laid out again from that commit. On the new machine, with the build folder
made from empty, the slice's stages at their pinned four threads took
8,100 s from synthesis to its hand-off views, beside CI and other runs:

.. code-block:: text

   stage                          elapsed (ORFS log)
   synthesis                      2:07
   floorplan, macros, taps, grid  1:45
   placement                      6:15
   clock tree                     9:14
   global route                  14:32
   detailed route              1:33:15
   fill, merge, report            2:27
   Vt swap ECO, fill, report      2:13 (and the ECO's own step)

Their results were not compared with the released slice's, whose files
are gone; the slice's sign-off on this machine compares its figures with
the record.

The top's detailed routing at eight threads
===========================================

The top laid out anew for the RTL of commit 85a168a reached detailed
routing at four threads on the new build machine: the first pass took
1:36:52 and the first optimization pass had reached 60 % after 55 minutes
when the session's stop ended it. Detailed routing now runs at its own
count, ``TOP_ROUTE_THREADS`` (8), a setting of that stage alone, so the
databases from synthesis to global routing, built at four, stay as they
are. No released database was routed at eight; the top's layout from
85a168a on is the first.
