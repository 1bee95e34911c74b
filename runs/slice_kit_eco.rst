=======================
Slice: kit-update ECO
=======================

The kit update raises M1 to M4 wire capacitance by 12% and bans the SLVT
flip-flops, ``XOR2xp5`` and ``XNOR2xp5``. The signed-off slice
(``build/pcu_slice/results/asap7/pcu_slice/eco/6_final.odb``, SIGNOFF PASS in
the record of the planned clock tree) was re-closed by an ECO on its routed
database, and the one ECO serves all eight copies in the top. The frozen slice has no banned
instance, so the work was all timing and slew.

The stage is ``make slice-kit-eco`` (``eco/eco.mk``). It writes the flow work
area ``build/pcu_slice_kit_eco``, variant ``kit_eco``, on the updated platform
copy ``build/platform_eco/asap7``, so nothing under ``build/pcu_slice``
changes. Its steps:

#. ``eco/extract_spef.tcl`` extracts the frozen wires with the updated
   ``rcx_patterns.rules``, one set for SS and FF as sign-off does. It runs in a
   session of its own, because extraction drops the router's patches from the
   database in memory.
#. ``eco/slice_kit_eco.tcl`` reads the frozen database and that SPEF, and
   times it in the flow's mode (``scan_en`` free, so shift paths through the
   clock gates are timed with the functional ones) at SS and FF.
#. Banned instances are swapped: an SLVT flop for its LVT twin, ``XOR2xp5``
   and ``XNOR2xp5`` for the x1 cell of the same Vt. All three counts were 0.
#. Slew and capacitance misses get their driver's SLVT twin. Setup misses at
   SS get SLVT on every gate of the worst path, one path at a time, but a gate
   whose output has less than 15 ps of hold slack is kept. Hold would get the
   next slower Vt where setup allows, and needed none.
#. A slew miss that no swap mends gets a buffer halfway along its wire, and
   the ECO round of the closing notes follows: fill removed,
   ``global_route -start_incremental``, the buffer, ``detailed_placement``
   with every other cell locked, ``odb::dbWire_destroy`` on the nets whose pins
   changed, ``global_route -end_incremental``, detailed route, fill and
   ``global_connect``.
#. The written ``5_route.odb`` is checked by the router's checker in a new
   session. A held net that it names beside a changed net is routed with the
   changed nets in the next attempt, which starts the script again. ``eco.mk``
   allows three attempts.
#. ORFS ``do-finish`` and ``do-gds`` write ``6_final`` (database, netlist,
   SPEF from the updated rules, GDS), and ``make slice-kit-eco-timing`` and
   ``make slice-kit-eco-count`` report both modes before and after and the
   banned count.

Cause and fix
=============

With the updated rules the frozen wires carry 46.61 pF against 42.29 pF (10.2%
more, M5 unchanged). Sign-off on the frozen database with the updated rules
(``signoff run signoff/pcu_slice_eco.toml -D work=build/pcu_slice -D
variant=eco --only ...``) failed setup and slew:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 153 s
           fail setup/func/SS: -0.021501 ns (at least 0), in_index_q[0]$_DFFE_PP_/QN to partner_2[5]$_DFFE_PP_/D; 10 of 9127 endpoints miss, by 0.1246 ns in all
   FAIL  electrical   11 of 13 items passed, 153 s
           fail slew/func/SS: 3 pins over; worst u_filter.gen_lane[5].u_lane.product_m2[13]$_DFF_P_/D 0.3293 ns (at most 0.32), u_filter.gen_lane[5].u_lane.product_m2[11]$_DFF_P_/D 0.3252 ns (at most 0.32)

The ten setup misses are the ``partner_2`` registers of the line store, fed
from ``in_index_q`` through four placement buffers and an LVT and RVT gate
chain. Twelve rounds of path swaps (95 gates to SLVT) took the stage's setup at
SS from -21.5 to +6.0 ps. Two of the three slew misses went under 320 ps when
their drivers (``XOR2x2``) went to SLVT. The third,
``product_m2[31]``, is driven by an ``XNOR2x2`` that is SLVT already, the
strongest cell of its kind, through 36.6 fF of wire, and stayed at 323.9 ps.
It got a ``BUFx4`` (R) halfway along, so the ECO adds one cell and routes two
nets.

Routing the buffer
==================

A plain ``detailed_route`` on the routed slice did not serve. It took every
net in its first pass (14 minutes on four threads), left 341 violations, 307
after the second pass, and stopped at the start of the third with DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_line_store.g_pair\[0\].u_pair.g_slot\[4\].slot_sample\[11\]$_DFF_P_/D does not have access point

That pin's net was not touched. With its wire destroyed, as the closing notes
advise, the second attempt left 668 violations after its first pass and
stopped the same way on ``u_filter.gen_lane\[0\].u_lane.digits_l\[14\]``. A
first try had extracted in the same session (sign-off's notes say that
extraction drops the router's patches) and left 683,672 violations at 60% of
the first pass.

The stage therefore routes the changed nets alone. Every other routed net is
held as a special net for the route: its wire shapes are copied into special
wires, its own wire is detached (the router deletes the wires of special
nets, which a first try found 39,377 nets without) and its guides are put
aside. The router then took two passes and 1.5 minutes for the two nets. Each
held net gets its wire back afterwards, and the stage fails if any net with
two pins or more is left without one.

The short nets (four pins or fewer, no clock) of every cell within 0.5 um of
the buffer, 26 of them, are routed with the changed nets as well, so that the
router may move their metal at the new pins. Freeing the nets of every cell
within 2 um (228 nets, clock and wide nets among them) left 38 violations
against held metal after three passes, and that run was stopped.

Corner spacing at the buffer's output
=====================================

The ECO of commit e293d2e routed 28 nets to no violation, and its sign-off
(``build/signoff/slice_eco``) failed on one marker that neither the router nor
the stage's check had reported:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 675 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _00965_ and eco_slew_net_113141 at 88.297 78.903 um

In the routed database the buffer's output net leaves its M1 pin by a
``VIA12`` at (88.317, 78.921) um, and the router added a patch that widens the
via's M2 pad 5 nm to the left, to x = 88.298 um. ``_00965_`` runs from
``u_filter.u_history.history[64]`` to ``hold11632`` and ``_28442_``. It was
routed in the frozen slice across the buffer's site, with a ``VIA23`` at
(88.281, 78.885) um whose M2 pad ends at x = 88.295 um and y = 78.894 um. The
two M2 corners stand 3 nm apart across and 18 nm apart up. The cells of
``_00965_`` lie 1.2 um and more from the buffer, so the 0.5 um rule above did
not free it, and it was held.

``drt::check_drc`` was run on a 16 x 14 um box around the marker in the ECO's
database, in a new session each time:

.. list-table::
   :header-rows: 1

   * - state of the database
     - markers
     - corner spacing reported
   * - as written, every net an ordinary routed net
     - 18
     - yes
   * - ``_00965_`` held as the stage holds it
     - 17
     - no
   * - ``_00965_`` held, then released, checked again in the same session
     - 17
     - no
   * - ``eco_slew_net_113141`` held instead
     - 18
     - yes

So the router does not report a corner spacing whose corner lies on held
(fixed) metal, and its checker reads the database once per session. The
stage's check ran after the held nets got their wires back, but in the
router's session, so it saw the router's view and had the same blind spot.
Sign-off reads every net as an ordinary routed one and finds the marker.

The stage now writes ``5_route.odb`` and checks it in a new OpenROAD session
(the script runs itself with ``ECO_CHECK_DB`` set), over the box of the
changed nets' pins and wires plus 2 um. A held net that a marker names
together with a changed net is written to ``kit_eco_neighbours.txt``, the
database is renamed ``5_route-failed.odb`` and the attempt exits with status
3. ``eco.mk`` then starts the next attempt, which destroys that net's wire and
routes it with the changed nets. A second detailed route in the same session
is not an option, because the router would still see the nets of the first
one as held.

The check was seen to fail on the e293d2e database (run alone on it, it
names ``_00965_`` with ``eco_slew_net_113141``) and in the stage's first
attempt, which routed as before:

.. code-block:: text

   [INFO FLW-0965] kit eco: route attempt 1, 39350 routed nets held, 28 routed
   [INFO FLW-0966] kit eco: routing check of attempt 1, 33 markers in 40.5 58.2 135.4 92.2 um, held nets named with a changed one: _00965_
   kit eco: held net _00965_ is named with eco_slew_net_113141

The second attempt routed 29 nets in four passes (6, 4, 4 and 0 violations):

.. code-block:: text

   [INFO FLW-0965] kit eco: route attempt 2, 39349 routed nets held, 29 routed
   [INFO FLW-0966] kit eco: routing check of attempt 2, 32 markers in 40.5 58.2 135.4 92.2 um, held nets named with a changed one:

``_00965_`` now crosses the buffer on M4 and comes down on M3 at x = 88.281
um, and the buffer's output stub runs on the M2 track at y = 78.885 um, so the
two M2 corners are gone. None of the 32 markers left in the box names a routed
net. They lie on the checker's tile edges (for example at y = 75.78 um), and
sign-off leaves such markers out. The stage took 12.8 minutes from ``vars`` to
GDS on four threads, of which the two attempts took 4.8 and 6.0 minutes.

Results
=======

``signoff run -j 4 signoff/pcu_slice_eco.toml --out build/signoff/slice_eco_h1``
judged the ECO's database after the fix: **SIGNOFF PASS**, 31 checks passed
(antenna, rebuilt and levels not applicable). The ``routing`` check passed
with no marker, and ``drc`` passed with its markers in the 13 rules that stock
blocks break too. The run of e293d2e (``build/signoff/slice_eco``, with
``--record``) had failed on the one marker above with 29 checks passed. The
frozen slice was judged on the updated kit with the same configuration (``-D
work=build/pcu_slice -D variant=eco``, timing, drop and power only). Sign-off's
figures, with the frozen slice on the kit's own rules from its record for
reference:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, kit rules
     - frozen, updated rules
     - ECO of e293d2e, updated rules
     - ECO after the fix
   * - setup at SS, func
     - +7.8 ps
     - -21.5 ps, 10 endpoints
     - +3.5 ps
     - +3.5 ps
   * - setup at SS, shift
     - +5,607.8 ps
     - +5,601.2 ps
     - +5,603.5 ps
     - +5,603.5 ps
   * - hold at FF, func and shift
     - +3.4 ps
     - +1.4 ps
     - +1.5 ps
     - +1.5 ps
   * - hold at SS, func
     - +32.4 ps
     - +31.8 ps
     - +31.9 ps
     - +31.9 ps
   * - signal slew at SS (limit 320 ps)
     - 303.7 ps
     - 3 pins over, worst 329.3 ps
     - none over, worst 314.3 ps
     - none over, worst 314.3 ps
   * - clock slew at TT
     - 31.4 ps
     - 32.3 ps
     - 32.3 ps
     - 32.3 ps
   * - port register skew
     - 42.0 ps
     - 42.9 ps
     - 42.9 ps
     - 42.9 ps
   * - drop on VDD and VSS (limit 1%)
     - 0.86% and 0.88%
     - 0.87% and 0.89%
     - 0.87% and 0.89%
     - 0.87% and 0.89%
   * - power in the workload at TT (estimate)
     - 58.94 mW
     - 59.09 mW
     - 59.09 mW
     - 59.09 mW
   * - wire capacitance
     - 42.29 pF
     - 46.61 pF
     - 46.60 pF
     - 46.60 pF
   * - routing markers
     - 0
     - -
     - 1 (corner spacing, M2)
     - 0
   * - SLVT share (``make targets-slice``)
     - 6.5% (2,483 of 38,345)
     - -
     - 6.7% (2,580 of 38,346)
     - not run

The stage's own timing (``make slice-kit-eco-timing``, both modes with the
SPEF of each database, two corners in one session) read -21.5 ps before and
+6.1 ps after at SS in func, and +3.3 ps of hold at FF in func (+5.2 ps in
shift). Its worst setup path is an input path (``coef_word_q[0]``), whose
budget counts from a reference register that the SDC picks in each session.
Sign-off loads one corner a session and the stage two, and sign-off reads
setup 2.6 ps lower. The timing views
(``make slice-kit-eco-views``, into ``build/pcu_slice_kit_eco/views``) give a
mean register arrival of 413.3, 318.4 and 265.0 ps at SS, TT and FF, against
407.2, 313.5 and 260.9 ps for the frozen slice. The abstract and the pin order
equal the frozen slice's.

Changed instances
=================

Sign-off's ``frozen`` check keeps logic, ports, pins, pin order, outline and
the clock tree, and all six held. Its figures against the frozen database, by
cause from the stage's report:

.. list-table::
   :header-rows: 1

   * - kind
     - banned swap
     - setup
     - hold
     - slew
     - total
   * - added
     - 0
     - 0
     - 0
     - 1 (``BUFx4``, R)
     - 1
   * - removed
     - 0
     - 0
     - 0
     - 0
     - 0
   * - resized (Vt swaps to SLVT)
     - 0
     - 95
     - 0
     - 2
     - 97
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
     - 6 (``_00965_`` among them)
     - 6

The banned families counted 0 SLVT flip-flops, 0 ``XOR2xp5`` and 0
``XNOR2xp5`` before and after (``eco/count_banned.tcl``). The fill was
removed for the buffer and placed again, so the ECO holds no kept placement
item.

Open and unchecked
==================

* The stage's routing check covers the changed nets' box plus 2 um, and acts
  only on markers that pair a changed net with a held one. A marker on changed
  nets alone is left to the router, which sees them; none was found here.
* ``eco.mk`` changed, and the updated platform copy depends on it, so the
  stage was built with ``make -o build/platform_eco/asap7/kit_update.txt``
  (the 6_final GDS, then ``slice-kit-eco-timing`` and ``slice-kit-eco-count``)
  to leave the copy as it was while a top run was reading it.
* The timing views and the SLVT share were not made again after the fix. The
  figures above for them are from the database of e293d2e, whose cells equal
  this one's.
* Sign-off reads no don't-use list. The zero-banned target is judged by the
  ``[[fault]]`` of ``signoff/pcu_slice_eco.toml``: ``make
  slice-kit-eco-count`` must pass on a clean copy of the project and fail once
  ``tests/cases/banned_flop_in_eco.tcl`` has made one LVT scan flop SLVT. It
  did both in the run above.
* The XOR and XNOR swaps change the footprint, so they take the routing round.
  The slice has none, so that path of the stage has not run.
* Flat timing with the top and the top's own ECO were not run here, and the
  top still takes the frozen slice's views.
* During this work the frozen slice's synthesis, floorplan and placement
  (``build/pcu_slice/results/asap7/pcu_slice/base``, ``1_synth`` to
  ``3_place``) were rebuilt at 21:25 by a make that this ECO did not start.
  The routed and ECO databases there were not touched, but sign-off's
  ``files.synth`` was missing for a minute, so the full run of e293d2e was
  made after it came back.
