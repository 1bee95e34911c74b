============================
Slice: hold buffers by class
============================

The slice after the kit-update ECO carries 8,203 hold buffers, all
``BUFx2_ASAP7_75t_R`` named ``hold<n>`` by ``repair_timing``. They were put in
at the clock-tree step against a 37 ps margin on placement parasitics
(``slice_clock_design.rst``). Before any of them is taken out, they were
sorted by the paths that they serve and timed with and without them. No
database was changed.

What was run
============

``scripts/hold_classes.tcl`` runs one OpenROAD session for each corner and
mode, and ``scripts/hold_classes.mk`` runs the sessions side by side:

.. code-block:: text

   make -f scripts/hold_classes.mk slice-hold-classes HOLD_OUT=/var/cache/pcu-hold/run \
       HOLD_RESULTS=<rebuild>/build/pcu_slice_kit_eco/results/asap7/pcu_slice/kit_eco \
       HOLD_PLATFORM_DIR=<rebuild>/build/platform_eco/asap7 \
       HOLD_ACTIVITY=<rebuild>/build/signoff/slice_eco/activity/activity.tcl

The inputs are the make file's defaults in the rebuilt work area: the ECO's
``6_final.odb`` and the flow's own ``6_final.spef`` (equal to sign-off's but
for the date line), the updated platform copy, ``constraints/pcu_slice.sdc``
and the activity file of sign-off's power check on the same database
(``build/signoff/slice_eco``, SIGNOFF PASS). Five sessions ran, four at a time
at one thread each: FF and SS in ``func`` and ``shift`` for timing, and TT for
power. A timing session took about 43 s and 1.1 GB, the power session 27 s,
and the whole target 67 to 88 s of wall time. ``make -f
scripts/hold_classes.mk slice-hold-classes-test`` passed in 10 s. It checks
that the script ends with a ``FAIL hold_classes:`` line and a non-zero status
on the placed slice (``3_place.odb``, no hold buffer yet), on a missing SPEF
and on a session folder without results.

Each session reads the libraries of its corner as sign-off does, with the
clock gate's conditional falling arc taken out of the sequential libraries
(without that, OpenSTA passes no clock through a gate whose SE is held in
``shift``), then the database, the SPEF and the SDC in the chosen mode with
``::clock_tree_built`` set. Its hold slack with the buffers was compared
afterwards with sign-off's ``timing/MODE/CORNER/sta.tsv``. The two agreed at
each of the 4,243 endpoints that the buffers serve, in all four corner and mode
pairs, to 0.005 ps (rounding). The worst figures match sign-off's report too,
with hold at +1.50 ps at FF and +31.92 ps at SS and setup at +3.49 ps at SS in
``func``.

Classes
-------

A buffer's class comes from the start point behind it and the endpoints ahead
of it, traced through buffers alone. Where logic lies between, the whole
fan-in or fan-out cone decides. An SRAM pin decides first, then a port, then
the flop pin reached (SI or D). Every session sorts the buffers on its own,
and the summary checks that the classes agree. No buffer fell outside (a) to
(d), so class (e) is empty. The five buffers on ``scan_en`` are listed apart,
because case analysis holds that net in both sign-off modes, so none of their
3,969 SE pins has a hold check.

By function, a data buffer that is its driver's only load can be removed
without loading any other branch. 4,691 of the hold buffers meet that rule.
The other 3,512 stand at a branch point in front of some of a net's loads.
Buffers of other names that meet it are 651 ``place``, 129 ``wire``, 97
``input``, 3 ``output`` and one ``eco_slew`` buffer. The port buffers are
required by sign-off's electrical check and the rest were added for slew and
load, so none of them was counted as a hold buffer.

Without the buffers
-------------------

Every hold buffer was removed in the session: its loads were moved to its
input net (or its driver to the port net where the output was a port), and
each of the 4,038 merged nets got a placement estimate
(``est::estimate_parasitic_net`` with the platform's ``setRC.tcl``). Every
other net kept its extracted parasitics. The placement estimate reads low. On
2,000 two-pin data nets without hold buffers it gave 1,219.6 fF against
1,505.1 fF extracted (19% less), because it knows no detour or coupling. A
lighter net makes the driver faster and the path shorter, so the figures
without buffers are pessimistic, by about a picosecond at a flop output. All
buffers went at once, which matters where classes share endpoints (see the
functional branch below).

Results
=======

``func`` and ``shift`` gave the same hold slack at every endpoint, so one
column is shown for each corner. Slack is the worst over the endpoints that
the class serves, in ps. "Misses" counts endpoints below zero without the
buffers. "Buffers on a miss" counts the buffers whose endpoints include one
that misses at FF. That is an upper bound, since a whole chain counts.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - endpoints
     - FF with / without (misses)
     - SS with / without (misses)
     - buffers on a miss at FF
     - cause
   * - (a) scan shift, flop to SI
     - 3,942
     - 287.37
     - 2,651
     - +24.2 / -32.9 (141)
     - +73.4 / -30.4 (41)
     - 304
     - clock-to-output alone below the 37 ps margin
   * - (a) scan shift, ahead of a functional branch
     - 3,221
     - 234.81
     - 1,464
     - +24.2 / -31.9 (110)
     - +74.1 / -29.0 (42)
     - 753
     - as above, buffers put before the flop output's branch
   * - the same buffers, endpoints behind logic
     -
     -
     - 3,197
     - +23.7 / -10.2 (115)
     - +70.4 / +13.5 (0)
     - (in 753)
     - functional paths that the buffers slow as well
   * - (b) functional, register to register
     - 194
     - 14.14
     - 396
     - +26.6 / -18.7 (19)
     - +82.6 / -5.9 (2)
     - 28
     - short paths in the lanes (16 of the 19 misses)
   * - (c) input ports to registers
     - 707
     - 51.54
     - 99
     - +1.5 / -83.9 (94)
     - +57.5 / -96.2 (93)
     - 699
     - input delay of 0 ps at the mean register arrival
   * - (c) registers to output ports
     - 37
     - 2.70
     - 63
     - +33.0 / +31.9 (0)
     - +60.3 / +69.0 (0)
     - 0
     - not needed at sign-off
   * - (c) ``scan_en`` to scan enables
     - 5
     - 0.36
     - 3,969, no check
     - no check
     - no check
     - 0
     - timed only in the flow's own mode
   * - (d) SRAM inputs and outputs
     - 97
     - 7.07
     - 112
     - +29.5 / -5.0 (2)
     - +94.0 / +51.7 (0)
     - 2
     - paths left after the tree's SRAM offset
   * - all hold buffers
     - 8,203
     - 598.00
     -
     - +1.5 / -83.9
     - +31.9 / -96.2
     - 1,786
     -

Some SI endpoints are served by buffers of both scan classes, so the endpoint
counts overlap. With all buffers out, setup at SS in ``func`` went from +3.49
to +12.81 ps.

Scan shift
----------

The script's lines for the 3,575 scan shift endpoints that have hold buffers:

.. code-block:: text

   FF  met 3407, missed by 0 to 5 ps 66, 5 to 10 ps 32, 10 to 20 ps 34, 20 to 30 ps 28, 30 to 40 ps 8
   SS  met 3521, missed by 0 to 5 ps 10, 5 to 10 ps 7, 10 to 20 ps 27, 20 to 30 ps 9, 30 to 40 ps 1

Whether a miss happens follows from where the two flops hang on the clock
tree. The leaf is the net on the clock pin. The group is the first clock gate
or region tap above it, where the project's own tree hands over to the tree
builder's.

.. list-table::
   :header-rows: 1

   * - launching and capturing flop
     - pairs
     - misses at FF
     - worst at FF (ps)
     - misses at SS
     - worst at SS (ps)
   * - same leaf
     - 1,675
     - 0
     - +10.7
     - 0
     - +37.9
   * - same group, other leaf
     - 1,033
     - 0
     - +0.9
     - 0
     - +20.9
   * - other group
     - 867
     - 168
     - -32.9
     - 54
     - -30.4

The eight chains have 3,926 links between flops: 1,854 on one leaf, 1,153 in
one group and 919 across groups. The same flops in an order that visits each
of a chain's groups once would cross groups 131 times.

Power and area
==============

Power was measured as sign-off's power check measures it: TT libraries, the
SRAM views with their clocked outputs made combinational, the extracted
parasitics, the ports' drivers and loads from the SDC, and the simulation's
activity on all 124,747 pins (none left without it). The SDC's clock is not
defined, since OpenSTA would give its activity to every pin of the tree in
place of the simulation's. The slice's cell total came out at 35.0899 mW, the
same as the sum of sign-off's ``power/instances.tsv``. Sign-off adds 4 mW for
each ``fakeram7_64x256`` and 2 mW for each ``fakeram_256x128``, which gives its
59.09 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - hold buffers
     - whole
     - share
   * - power, sign-off's total (estimate)
     - 0.456 mW
     - 59.09 mW
     - 0.77%
   * - power, Liberty of all instances (estimate)
     - 0.456 mW
     - 35.09 mW
     - 1.30%
   * - power, standard cells only
     - 0.456 mW
     - 12.49 mW
     - 3.65%
   * - cell area, taps, fill and decap left out
     - 598.00 um2
     - 5,096.75 um2
     - 11.7%
   * - core area
     - 598.00 um2
     - 29,859.84 um2
     - 2.0%

The first two rows rest on the SRAMs' typical-only views and the assumed macro
power. Of the buffers' 0.456 mW, 0.277 mW is internal, 0.175 mW switching and
0.004 mW leakage. By class, the scan shift buffers take 0.254 and 0.161 mW,
the functional 0.025, the input ports 0.011 and the SRAM class 0.004 mW. The
scan buffers burn 91% of it in the functional workload, because every SI hangs
on its flop's output and toggles with it.

Cause and fix
=============

The 37 ps margin was set for the gap between the tree step's placement
parasitics and extraction. At sign-off the scan shift buffers leave +24 ps at
FF, and without them only pairs across clock groups miss. That is 168 of 3,575
endpoints at FF, served by at most 1,057 of the 7,163 scan buffers. Ports need
their buffers, since inputs have 0 ps of hold budget at the mean arrival, and
so do a few dozen functional and SRAM paths.

Three changes follow from this:

* Hold repair after detailed routing, on the flow's extraction, which equals
  sign-off's at every endpoint here. The margin can then be the 6 ps that flat
  timing reads worse inside a block, rather than 37 ps, for every class.
* Chain order by clock group at stitching, so that a chain leaves each gate or
  region tap once. That would cut the group crossings from 919 to about 131,
  and only crossings miss without buffers.
* An ECO that removes the hold buffers which sign-off's extraction shows
  unneeded, checked class by class on the extraction. The scan buffers ahead of
  a functional branch cannot simply go. Without them 115 functional endpoints
  behind that branch miss by up to 10.2 ps at FF, so the removal has to keep a
  buffer on those paths, or move the scan delay behind the branch onto the SI
  pin alone.

Not run or unchecked
====================

* Removal was only timed in the session. No database was written, nothing was
  placed or routed, and neither the router nor sign-off saw a design without
  the buffers.
* All buffers were removed together. Removing one class alone, or only the
  buffers outside the misses, was not timed.
* Summing the buffers' delays off the worst path, the other way to estimate
  slack without them, was not run.
* The pessimism of the placement estimate was judged by wire capacitance on
  two-pin nets, not by timing the same nets both ways.
* TT hold, flat timing with the top, and power in ``shift`` (scan test) were
  not measured. The scan buffers' power during test was not measured either.
* The ``scan_en`` buffers serve no sign-off check. The flow's own mode times
  those paths with a multicycle hold of 9 cycles, and whether the tester needs
  them was not checked.
* The variables file ``vars.tcl`` was not read. The script takes the
  libraries, ``setRC.tcl`` and the SDC by path, as ``flow/common/write_views.tcl``
  does.
