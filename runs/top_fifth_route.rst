=====================================================
Top: fifth route, with the clock trunk's routed lag
=====================================================

The fourth route (``build/pcu_top_v4``, flow of commit 312a468) missed setup by
215.5 ps at SS and hold by 141.7 ps at FF, and the record of that route put
the main cause on the clock trunk: the register taps arrived later after
routing than the tree stage had balanced them. This run measured that lag,
built it into the trunk's balance, and added repair on global-route
parasitics with a resistance-aware router. It reuses the fourth route's
placement (``3_place.odb``, copied into ``build/pcu_top_v5``) and runs the tree
stage, global and detailed routing and the finishing stages again, with six
threads, on the signed-off slice's views.

The routed lag
==============

The tap arrivals of the fourth route were read three ways in separate openroad
sessions: on its tree database with placement parasitics (the trim's own
estimate, M5 clock wires), after a global route of that database with its
parasitics, and on the routed database with the flow's extraction. Sign-off's
SS and FF extractions gave the same arrivals as the flow's to 0.1 ps. A slice
tap's arrival is its pin plus the slice's mean register arrival from its view.

.. list-table::
   :header-rows: 1

   * - mean change of the tap arrival, SS / FF
     - 24 register taps
     - 8 slice taps
     - register against slice
   * - routed against placement estimate
     - +134.6 / +127.4 ps
     - +16.1 / +20.6 ps
     - +118.5 / +106.8 ps
   * - routed against global-route estimate
     - +104.0 / +104.1 ps
     - -7.3 / +4.0 ps
     - +111.3 / +100.2 ps

Global routing saw only 20 to 35 ps of it. The rest sits in the six-stage
delay chain ahead of the register spine, whose wires are 125 um each on M5
in both the global and the detailed route. Their delays at SS:

.. list-table::
   :header-rows: 1

   * - wire
     - global route
     - extracted
   * - ``clktrunk_delay_1`` to ``_2``
     - 25.5 ps
     - 39.8 ps
   * - ``clktrunk_delay_2`` to ``_3``
     - 26.0 ps
     - 35.7 ps
   * - ``clktrunk_delay_3`` to ``_4``
     - 27.2 ps
     - 54.3 ps
   * - ``clktrunk_delay_4`` to ``_5``
     - 26.8 ps
     - 36.1 ps
   * - ``clktrunk_delay_5`` to ``_6``
     - 26.5 ps
     - 51.0 ps

The extracted nets have 2.5 to 2.6 kOhm and 22 to 27 fF each, about what the
layer's figures give, so the cause of the spread in the extracted delays was
not found. The slice taps, whose trunk runs on shorter M4 and M5 segments, moved by
-31 to +95 ps, tap by tap.

Changes
=======

* The delay chain has four stages instead of six, and until extraction its
  wires are derated so that the register taps carry the measured lag in
  proportion to the stages (``pcu_clock_tree::apply_routed_lag``, commit
  4b4fcb4). The trim and the repair after the tree both see it; the SDC that
  the tree stage writes does not.
* Global routing runs with ``-resistance_aware``, then repairs slew, setup and
  hold on its parasitics with the same derate, with incremental routes
  (``flow/pcu_top/global_route.tcl``). On the fourth route's tree database the
  resistance-aware route alone took the flow mode's worst setup from -483.5
  to -225.1 ps and its total from -85.0 to -24.3 ns; the worst paths there
  are ``scan_en`` into SE pins, which only the flow mode times.
* Constraints (commit aa00183): in shift each reset pin is cut into the other
  clock's registers, and the flow times the reset pins' hold from the mean
  arrival as shift does. The shift setup miss of -3.28 ns was that crossing.
* A swap-only ECO for the routed top (commits b4dedff, 67a84d5): each tap's
  pads and tap cell are trimmed by Vt on extracted parasitics, then setup
  paths get SLVT twins and hold paths slower twins.

On the fourth route the Vt trim alone swapped 62 clock cells and brought the
register taps within 11 ps of their mean at SS, but the slices stayed 27 to
99 ps early (40 to 135 ps at FF), beyond what swaps reach: FF hold went from
-141.7 to -104.8 ps and SS setup from -215.5 to -201.4 ps.

Tree stage and global route
===========================

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree, delay-chain derate
     - 1.86 (1.90 at SS, 1.82 at FF)
   * - tree, taps after the final trim
     - register taps -14 ps at SS and +15 ps at FF, slice taps +14 and -14 ps
   * - tree, hold buffers
     - 1,783 (542 endpoints)
   * - global route
     - no overflow on any layer; M2 15.2%, M3 12.4%, M4 14.5%, M5 3.4%,
       M6 6.7%, M7 1.5% of the derated resource
   * - global route, repair
     - 62 buffers for 216 slew misses, 48 buffers and 140 resized cells for
       setup, 42 hold buffers
   * - global route, flow mode
     - setup -153.1 ps (``scan_en`` into SE pins), hold +10.1 ps
   * - global route, func (own session, routed lag derate)
     - setup -38.6 ps at SS, TNS -1.35 ns (``env_ready`` into the gather,
       ``cap_out[75]``), hold -8.6 ps at FF (``cap_in`` into the west
       capture stage)

Detailed route
==============

The resistance-aware route put more of the long nets on M6 and M7, among the
grid's straps there: the first pass of detailed routing ended with 4,093
violations (2,832 on the fourth route), most of them shorts on M6 and M7 and
cut spacing on V6, and the route converged to none in four passes:

.. code-block:: text

   4093  ...  11  0

Detailed routing took about 100 minutes at six threads beside other runs.
M6 carries 108 mm of wire after the first pass (77 mm on the fourth route)
and M7 40 mm (15 mm).

Sign-off of the routed fifth route
==================================

``signoff run signoff/pcu_top.toml -D work=build/pcu_top_v5 -D variant=base
--only slack,clocks,electrical`` judged the routed base
(``build/signoff/top_v5_base``), and the whole sign-off the variant after the
swap-only ECO (``build/signoff/top_v5``, ``make top-eco`` on the base). The
ECO swapped 63 clock cells in the tap trim, 55 cells on failing setup paths
to SLVT and 2 cells one Vt slower for hold, 120 in all, and moved no wire.

.. list-table::
   :header-rows: 1

   * - check
     - fourth route
     - fifth route, routed
     - fifth route, swap ECO
   * - setup, func SS
     - -215.5 ps, 153 endpoints
     - -66.9 ps, 68 endpoints, TNS -2.03 ns
     - -71.3 ps, 17 endpoints, TNS -0.245 ns
   * - output setup, func SS
     - -132.6 ps, 46 ports
     - -27.4 ps, 13 ports
     - -0.2 ps, 1 port
   * - hold, func FF
     - -141.7 ps, 332 endpoints
     - -7.6 ps, 5 endpoints
     - -3.0 ps, 2 endpoints
   * - output hold, func FF
     - -61.0 ps, 23 ports
     - met
     - met
   * - setup, shift SS
     - -3.28 ns (reset pins)
     - +428.7 ps
     - met
   * - hold, shift SS
     - -99.1 ps (``rst_n``)
     - -77.8 ps (``rst_n``)
     - -71.0 ps (``rst_n``)
   * - slew at SS
     - 347 pins, worst 0.65 ns
     - 170 pins, worst 0.565 ns
     - 170 pins, worst 0.565 ns
   * - port registers at SS (clocks)
     - 35.3 ps
     - 45.5 ps
     - 19.4 ps (TT 7.0, FF 12.2)
   * - clock insertion and skew at SS
     - about 1,000 ps
     - 831 ps, 70 ps
     - 828 ps, 33 ps
   * - drop, VDD
     - 1.61%
     - not run
     - 1.61%

Every setup and hold miss left in func is on the capture bus's west port
nets (``cap_in`` into ``u_capture_west``), which run some 190 um from the west
edge through repeaters that are SLVT already, so no swap reaches them. The
tap trim found the slices 26 to 72 ps late at SS against the register taps'
mean: the lag that the derate carried was larger than the four-stage chain's,
and the slice taps with one or two pads could not be swapped back all the way
(slices 4, 5 and 7 stay 52 to 60 ps late at SS).

Routing ECO attempt
===================

The misses that swaps cannot reach need new cells, so ``make top-eco-route``
(``flow/pcu_top/eco_route.tcl``) repairs on the routed base with the flow's
extraction and routes the changed nets again. Its repair step worked:

.. code-block:: text

   repair_design: 246 slew violations, 78 buffers in 115 nets, 138 resized
   repair_timing -setup: WNS -67.0 -> -35.8 ps, 6 endpoints left (u_capture_west)
   repair_timing -hold: 16 endpoints, 17 hold buffers, WNS -16.1 -> +5.2 ps
   eco_route: 105 cells added, 0 removed, 182 moved or resized, 544 nets to route

Two problems came up on the way to it. A full global route has to run before
the incremental one opens, or a repair that merges two nets stops with
GRT-0013. The incremental global router drops the wires of every net that
repair touches, Vt swaps included, so those are the nets to route again.

Detailed routing did not come through. The first run stopped twelve minutes
into its first pass with ``DRT-1231: Pin u_capture_east/q[38]$_DFF_P_/SE does
not have access point``, on an untouched net next to a new cell, as the
closing notes of sign-off describe. With that net's wires removed as well,
the second run went on, but its first pass worked over the whole die and its
violations grew (3,397 at 60%, 4,248 at 70%, 35 minutes in, with other runs
on the machine), so it was stopped. The slice's kit-update ECO met the same
behaviour and now routes only the changed nets, with every other net held as
fixed metal (``runs/slice_kit_eco.rst``); that is the next attempt here. Until
then the swap ECO starts from the routed base (``TOP_ECO_INPUT``).

Whole sign-off
==============

`signoff run signoff/pcu_top.toml -D work=build/pcu_top_v5 --record` on the
swap ECO's variant (``build/signoff/top_v5``, 25 checks passed, 1 h 50 min at
four threads beside other runs) ended in SIGNOFF FAIL. It ran on the
constraints and configuration of commit 2946e35. Besides slack and
electrical, two checks failed on the constraints of that time: crossings
(``scan_in``, which func cuts, with no entry) and constrained (the shift false
paths of aa00183 overrode the crossing bound). Commit e75543a mends both,
and `--only slack,constrained,sdc,exceptions,crossings` on the same layout
(``build/signoff/top_v5_sdc``) then passed crossings 9 of 9, constrained 19
of 19, sdc and exceptions, with slack open on the rows of ``signoff/pending``.
The deck found no marker beyond the stock classes (986,476 stock markers in
601 windows), lvs, routing, rtl, gatesim, mutants, power, ir, levels and the
goals passed (die 295,280.8 um2 against 295,300), and the power estimate is
485.4 mW with each slice at its own 58.94 mW.

Not done or not checked
=======================

* The routing ECO's detailed route, and with it every fix that needs a new
  cell (the capture bus's west nets, 170 slew pins, the ``rst_n`` hold chain).
* The figures of the lag come from one route; the fifth route shows that the
  derate overshoots by some 50 ps at SS with four stages, which the next tree
  stage should take from this run.
* The TT corner was not read path by path. The scan shift and reset-X
  simulations and ``make targets`` were not run on the fifth route's netlist.
