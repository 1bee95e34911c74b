==============================
Mealybug-PCU integration notes
==============================

``pcu_top`` is a hard block of 768.48 x 384.24 um. It holds eight identical line
slices (``pcu_slice``, 177.12 x 177.12 um) in two rows of four, all in the same
orientation, with its own logic in the 12 um channels and 10 um strips between
them. Beamformed RF comes in at the south edge, compressed samples leave at the
north edge, the capture bus crosses from the west edge to the east edge, and the
register port runs on its own clock. The slice routes M1 to M5 and has its
supply pins on M5. The top routes signals on M1 to M7 and power on M6 to M9,
with its supply pins on M9. Its grid lays M6 pairs (0.544 um, 24 to a slice
row) and M7 straps every 2.08 um over the whole die, the slices included, so the
chip routes nothing across the block. What is seen at every port is specified in
``doc/interface.rst``.

Both levels are signed off with SIGNOFF PASS at freeze and after the kit update,
and flat timing across them passes in both states. The README gives each
verdict with its run and the layout that it signs off, and ``runs/signoff.csv``
holds the recorded figures.

Hand-off views
==============

The block is handed over twice, at frozen sign-off and after the kit-update
ECO. ``make views`` writes the views of both levels for both states, each state
in a folder of its own, from the routed databases below.

.. list-table::
   :header-rows: 1

   * - state
     - folders
     - databases
   * - frozen sign-off
     - ``build/views/frozen/pcu_slice``, ``build/views/frozen/pcu_top``
     - the slice after its Vt-swap ECO, which is the layout that signed off, and
       the top's last ECO stage, ``eco_flat_swap`` (``make top-eco-flat-swap``),
       the top that signed off
   * - after the kit-update ECO
     - ``build/views/eco/pcu_slice``, ``build/views/eco/pcu_top``
     - the kit-update ECO of each level on the updated kit (``make slice-kit-eco``
       for the slice; for the top the last variant of ``make top-kit-eco``,
       ``kit_eco_flat``, which signs off on the updated kit)

``make views-frozen`` and ``make views-eco`` write one state, and
``make views-STATE-LEVEL`` one level of it (for example
``make views-eco-pcu_slice``). The views take the databases as they stand and
never rebuild a level. A missing database stops its level with the file named.
The top's views read the slice's Liberty views of the same state, so the slice
is written first. Each session's log is kept in ``build/views/STATE/logs``.

.. list-table::
   :header-rows: 1

   * - file (slice names shown)
     - content
     - levels
   * - ``pcu_slice.gds``
     - layout (the top's with the slice's layout merged in)
     - both
   * - ``pcu_slice.lef``
     - abstract LEF, every layer that the block uses blocked over its whole area
       (``write_abstract_lef -bloat_occupied_layers``)
     - both
   * - ``pcu_slice_slow.lib``, ``pcu_slice_typical.lib``, ``pcu_slice_fast.lib``
     - timing models at SS, TT and FF, from the ``func`` constraints and the
       extracted parasitics
     - both
   * - ``pcu_slice_slow.insertion`` and the same for ``typical`` and ``fast``
     - mean ``clk`` arrival at the level's registers in ps, one number per file
     - both
   * - ``pcu_slice.v``
     - final netlist (the top's holds the slices as ``pcu_slice`` instances)
     - both
   * - ``pcu_slice.spef``
     - parasitics from the flow's extraction of the routed layout
     - both
   * - ``pcu_slice_func.sdc``, ``pcu_slice_shift.sdc``
     - constraints of one mode, as sign-off reads them
     - both
   * - ``pcu_slice_pins.tsv``
     - pin order: pin, direction, edge, layer and centre in um
     - both

The constraints in ``constraints/`` pick their mode from the environment
variable ``SIGNOFF_MODE`` and source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which takes the register nearest the mean clock arrival as
the reference pin of every port delay. The hand-off SDCs need neither. Each is
written by ``write_sdc`` in a session that reads the routed layout, its SPEF and
the SS libraries, sets the mode, and reads the constraints with the clock tree
built, so every port delay names the reference pin that this layout gives it at
SS. Sign-off picks that pin again at each corner, so at TT and FF it can be a
different register. Written out, the constraints lose their comments, and the
written reason of every timing exception stays in ``constraints/``. Note that
the hand-off SDCs keep the input driving cell (``BUFx2_ASAP7_75t_R``).

``flow/common/write_views.tcl`` writes each corner's Liberty view and each
mode's SDC in an OpenROAD session of its own, because with several corners
loaded the fast model gets the slow clock-to-output. Both levels' SDCs drop
their input driving cell when the Liberty views are written (``PCU_VIEW``),
because the model would otherwise count the driver's delay into every input arc,
and the parent times its own drivers. The abstract and the pin order are written
in the SS session (``flow/common/write_abstract.tcl``).

The frozen views are written from the signed-off slice and the top that
signs off, the last ECO stage of the top that the make files build from an
empty folder (variant ``eco_flat_swap``, ``runs/top_rebuild.rst``). Release
1.1's frozen views came from an earlier top that the make files no longer
build (``build/pcu_top_v5``, variant ``eco_fix``). The slice's Liberty views, abstract and pin order are
identical to those that the top's flow read (``build/pcu_slice/views``). A
read-back of the hand-off netlist, SPEF, SS Liberty and ``func`` SDC was made
on an earlier route of the top (setup +7.8 ps for the slice and -71.3 ps for
the top, each level's sign-off figure on that route) and not again on these
views. The ``eco`` folder holds both levels, from the kit-update ECO of
the slice (``runs/slice_kit_eco.rst``) and that of the top that the make
files build (variant ``kit_eco_flat``, ``runs/top_rebuild.rst``). Release
1.1's ``eco`` views came from the kept top's kit-update ECO
(``runs/top_kit_eco.rst``).

Pins, supplies and drop
=======================

Slice pins
----------

Every slice pin is on M5, the slice's top routing layer.
``flow/pcu_slice/pins.tcl`` finds the macros by query and keeps the pins 2.16 um
clear of their edges. The positions below are from the
signed-off slice's pin order (``build/pcu_slice/views/pcu_slice_pins.tsv``).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``clk``
     - south
     - x = 21.4 um, the root of the slice's tree
   * - ``rst_n``, ``in_*``, ``cfg_*``, ``scan_in[3:0]``
     - south
     - west of the 64x256 SRAM block, x = 39.4 to 44.5 um
   * - ``coef_*``
     - south
     - at the mouth of the SRAM block's spine, x = 82.5 to 93.6 um
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:4]``
     - south
     - east of the SRAM block, x = 132.7 to 146.0 um
   * - ``out_*``
     - north
     - between the line-store columns, x = 95.5 to 149.7 um
   * - ``scan_out[7:0]``
     - north
     - spread from x = 21.6 to 155.6 um
   * - ``VDD``, ``VSS``
     - inside
     - M5 straps 0.12 um wide over the full height, every 5.4 um for each net,
       34 per net with the ring

Top pins
--------

``flow/pcu_top/pins.tcl`` places the pins by the data flow. The register port,
clocks, resets and control pins share the middle of the south edge, 80 um each
way, and the per-slice buses keep out of that span.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``clk``
     - south
     - middle of the edge, the root of the top's trunk
   * - ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``), ``bf_first``,
       ``bf_valid``, ``bf_ready``, ``rst_n``
     - south
     - within 80 um of the middle
   * - ``bf_data`` of lines ``c`` and ``c + 4``, 16 bits each
     - south
     - under slice column ``c``, 10 um in from its corners
   * - ``env_*``, ``scan_en``, ``scan_mode``, ``scan_in[67:64]``,
       ``scan_out[67:64]``
     - north
     - within 80 um of the middle
   * - ``scan_in``, ``scan_out`` of slices ``c`` and ``c + 4``
     - north
     - above slice column ``c``
   * - ``cap_in[135:0]``
     - west
     - at the height of the middle channel
   * - ``cap_out[135:0]``
     - east
     - at the height of the middle channel
   * - ``VDD``, ``VSS``
     - inside
     - M9 straps 2.0 um wide, VSS and VDD alternating every 25/6 um from
       x = 6.54 um

Power grid and drop
-------------------

Inside a slice (``flow/pcu_slice/pdn.tcl``) the rows have M1 and M2 rails, an
M4 and M5 ring sits 0.54 um off the core, and the M5 straps drop onto the
SRAMs' M4 supply stripes. The top (``flow/pcu_top/pdn.tcl``) has M1 and M2
channel rails and M5 straps in the channels, then a mesh of M6 pairs (0.544 um)
and M8 pairs (2.0 um), 24 of each to a slice row, M7 straps every 2.08 um and
the M9 straps above. One M6 pair and one M8 pair straddle the middle of every
slice row, because the drop analysis loads each slice supply pin at its midpoint
and a far strap sent the current along the thin M5 pin. The slices' M5 pins meet
every M6 strap that crosses them.

The static drop limit of 3% per rail is shared out between the levels, since
their drops add. The top's drop analysis loads each slice's supply pins with the
slice's measured power, and the requirements count 4 mW per
``fakeram7_64x256`` and 2 mW per ``fakeram_256x128``.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - source
   * - slice
     - 1%
     - 0.86%
     - 0.88%
     - slice sign-off, ``runs/slice_clock_design.rst``
   * - top
     - 2%
     - 1.61%
     - 1.50%
     - top sign-off of the handed-off top (``eco_flat_swap``) at freeze and after the
       kit update, ``runs/top_rebuild.rst``
   * - both
     - 3%
     - 2.47%
     - 2.38%
     - sum of the rows above

The top's figure rests on an assumed bump pattern. ``signoff/pcu_top.bumps.toml``, which
``scripts/bump_sources.tcl`` generates from the top's grid (``make
bump-sources``), feeds each rail from a bump every 50 um in both directions.
VDD bumps stand at x = 19.04 + 50n um and y = 25 + 50m um, and VSS bumps
12.5 um east and 25 um north of them, on the M9 straps of their rail. That is
105 bumps per rail (15 columns of 7), and each is fed at three points 6 um
apart along the strap under its 16 um pad. A chip whose bumps stand elsewhere
must give its own feed points and run the top's drop again.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - domain
   * - core clock
     - ``clk``
     - 1.0 GHz
     - 100 MHz from the tester
     - everything but the register port's front end
   * - register clock
     - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz from the tester
     - register port handshake and top scan chain 67

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty and 5% OCV. The
two meet only in the register port, where every crossing is a two-flop
synchronizer, qualified data behind one, or a reset synchronizer. The SDC bounds
each direction at 1 ns and has no hold check across them. ``reg_clk`` has a
small tree in the south strip.

Slice clock tree
----------------

The slice builds its own tree from ``clk``. A trunk runs to the core centre and
an H of nodes reaches the 16 regions of a 4 x 4 grid, where taps feed the
registers, clock gates and SRAMs, and pad chains balance the taps at SS and FF
(``flow/pcu_slice/clock_tree.tcl``). The SRAMs are clocked 60 ps ahead of the
registers at SS and 40 ps at FF on purpose, for their input hold. An ECO of Vt
swaps on the routed slice then trimmed the taps that routing had moved. Figures
from the slice sign-off (``runs/slice_clock_design.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency and skew at SS (sign-off's figures)
     - 422 ps, 68 ps
   * - register taps at SS
     - 399 to 450 ps
   * - clock tree paths in the timing views
     - 299 to 425 ps at SS, 190 to 304 ps at FF
   * - port register skew at SS, TT and FF (limit 50 ps)
     - 31.2, 36.7 and 42.0 ps
   * - clock pin slew at TT (limit 60 ps)
     - 31.4 ps
   * - clock tree cells
     - 745
   * - clock power in the workload at TT (estimate)
     - 4.8 mW

The clock tree paths of the Liberty views span the early SRAMs as well as the
registers, so their midpoint is not the slice's insertion delay. Each view
writes the mean arrival at the slice's registers beside it instead, and that is
the figure to balance to:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (``pcu_slice_<corner>.insertion``)
   * - SS
     - 407.2 ps
   * - TT
     - 313.5 ps
   * - FF
     - 260.9 ps

These come from the signed-off slice's views (``make slice-views``). The SS and
FF figures are the ones that the top's fourth route was balanced to
(``runs/top_third_route.rst``).

Top clock trunk
---------------

The top's own registers sit in thin strips and channels, where the stock tree
builder left 400 ps of skew, so ``flow/pcu_top/clock_tree.tcl`` builds the
trunk before the tree builder runs (``runs/top_clock_trunk.rst``). A root buffer
at ``clk`` drives two spines along the south strip, up the central channel and
along the middle channel and north strip. One spine feeds a buffer beside each
slice's ``clk`` pin, with no tree below it. The other feeds the register taps
through a delay chain of ``BUFx12f`` stages with 125 um wires, folded in the
central channel, which stands for the slices' insertion. After the local trees
are built, every tap gets a chain of pad buffers. A register tap aims at the
latest register tap, and a slice tap aims at that target less the slice's
insertion from its ``.insertion`` file, at SS and FF at once. The trim runs
again after repair and the last legalization.

Routing makes the delay chain slower than the estimates see. On the fourth
route the register taps arrived 118.5 ps (SS) and 106.8 ps (FF) later against
the slice taps than the placement estimate had balanced them, and 111.3 and
100.2 ps later than the global-route estimate (``runs/top_fifth_route.rst``).
The flow therefore derates
the chain's wires by that lag while it balances the taps and while it repairs
on global routing, and clears the derate before detailed routing.

On the routed top, ``flow/pcu_top/clock_vt_trim.tcl`` swaps each tap's pads and
tap cell to SLVT where the tap is late and to RVT where it is early, for as long
as the tap closes on the mean of the register taps. It is the first step of the
top's ECO, and a swap keeps the footprint, so no wire moves. The top that is
handed off at freeze has its port registers within 11.0, 7.9 and 14.1 ps at SS,
TT and FF, and after the kit update within 28.8, 20.4 and 15.3 ps, with a mean
arrival of 853.8 ps at SS (the top's sign-offs of release 1.2,
``runs/top_rebuild.rst``). The hand-off views after the kit update give a mean
register arrival of 845.6, 657.6 and 553.9 ps at SS, TT and FF
(``pcu_top_*.insertion``, the same record).

Scan
====

The design has full scan with ASAP7's ``SDFH`` flops, and every stage inverts
the shifted bit because the cell has only a ``QN`` output. A chain of odd length
therefore returns its pattern inverted. The flow swaps the flops and stitches
the chains by location (``flow/common/scan_insert.tcl``). No chain mixes the two
clocks, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
     - clock
     - flops
   * - ``8i + k`` (0 to 63)
     - slice ``i`` chain ``k``, straight through the top
     - ``clk``
     - 491 for ``k`` = 0 and 4 (inverting), 492 for the rest
   * - 64, 65, 66
     - the top's own registers
     - ``clk``
     - 418 each
   * - 67
     - the register port's ``reg_clk`` registers
     - ``reg_clk``
     - 90

The lengths come from the chain files that scan insertion writes for the
signed-off slice and the top's third and fourth routes, which share a
placement. The scan shift check (``scripts/scan_shift.py``, ``make checks`` and
``make checks-gates``) shifted a pattern through all 68 chains of the routed
netlists (32,816 flops) and got it back after each chain's length, inverted on
exactly the odd chains. Its output is in the build folder only, not in
``runs/``.

In shift the tester holds ``scan_en`` and ``scan_mode`` at 1 and runs both
clocks at 100 MHz. ``scan_en`` drives the scan flops' select and the test enable
of every clock gate, so every gate is open during shift. ``scan_mode`` bypasses
the reset synchronizers, and in the slice it is unread and kept only so that the
slice's scan interface matches the top's. Outside test both pins must be tied
low. The tester gets 30% of the 10 ns period at each scan pin, and
``scan_en`` and ``scan_mode`` count from the clock edge, since the tester
settles them long before the shift clock. In ``func`` the paths from
``scan_in`` are cut, because they reach only scan inputs that load nothing with
``scan_en`` low, and ``scan_out`` keeps a budget of 300 ps. If the chip reads
``scan_out`` only in shift, that budget can be cut as well. That would take
``scan_out`` out of the top's ``func`` output hold check, whose worst miss is at
``scan_out[35]`` (-61.0 ps at FF in the fourth route; met in the fifth).

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and active
low. Each goes through ``pcu_reset_sync`` in its own domain (two flops without
reset) and through a two-flop synchronizer into the other domain. ASAP7's scan
flops have no asynchronous reset, so all logic uses synchronous reset, and the
top passes the synchronized core reset through two register stages to each
slice's ``rst_n``, which the slice registers once more. In scan mode the
synchronizers are bypassed, so the tester drives reset straight to the logic.

Each pin must stay low for at least 40 ns (four ``reg_clk`` periods), and both
must be asserted together at power-up. That gives at least three clean
``reg_clk`` edges and 38 ``clk`` cycles, where the slice needs three cycles and
the register port two edges (``doc/plan.rst``, Resets). While the core is in
reset ``bf_ready`` and ``env_valid`` are low and ``reg_ack`` is held low. The
capture bus has no reset and keeps passing data. What a reset of one domain
alone does to a register access is listed in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``rst_n``, ``reg_rst_n`` in ``constraints/pcu_top.sdc``
   * - ``func``
     - arrival 0 ps at the edge of the pin's own clock, a 1 ns bound from the pin
       without clock latency, no hold check
   * - ``shift``
     - clocked inputs with 3.0 ns of the 10 ns period from the mean register
       arrival, each pin bound into the other clock at the register period
       (10 ns) without clock latency
   * - ``flow``
     - as ``shift`` with a budget of 0 ps, so that hold repair sees the pins
       into the synchronizers' first stages

Shift hold from each reset pin into its synchronizer needs a delay at the pin,
so the top's routing ECO puts a chain of ``BUFx2_ASAP7_75t_R`` ahead of the pin's
fan-out, eight on ``rst_n`` and two on ``reg_rst_n`` (``TOP_ECO_RESET_HOLD`` in
``flow/pcu_top/eco.mk``).

Port budgets
============

Budgets count from the mean clock arrival at the level's registers, with a
minimum of 0 ps both ways, a ``BUFx2_ASAP7_75t_R`` driving every input and
5 fF on every output. The top's limits are locked in
``signoff/pcu_top.limits.toml``, and ``signoff/pcu_top.toml`` adds the scan and
reset pins.

.. list-table::
   :header-rows: 1

   * - top ports
     - clock
     - input
     - output
     - in ``shift``
   * - ``bf_*``
     - ``clk``
     - 450 ps
     - 500 ps (``bf_ready``)
     - as ``func``
   * - ``env_*``
     - ``clk``
     - 500 ps (``env_ready``)
     - 500 ps
     - as ``func``
   * - ``cap_*``
     - ``clk``
     - 550 ps
     - 550 ps
     - as ``func``
   * - ``reg_*``
     - ``reg_clk``
     - 4.0 ns
     - 4.0 ns
     - as ``func``
   * - ``scan_in[66:0]``, ``scan_out[66:0]``
     - ``clk``
     - cut
     - 300 ps
     - 3.0 ns
   * - ``scan_in[67]``, ``scan_out[67]``
     - ``reg_clk``
     - 3.0 ns
     - 3.0 ns
     - 3.0 ns

The slice gives the top 600 ps of each 1000 ps cycle at every input and output
in ``func`` and keeps 400 ps, and in ``shift`` the top gets 4.0 ns of the 10 ns
at every slice pin (``constraints/pcu_slice.sdc``, ``signoff/pcu_slice.toml``).
Every slice port is registered at the slice edge, so the slice needs little of
the cycle, while the top reaches the pins from fan-out and gather registers in
its channels up to a slice width away. On the second routes the slice used all
of its 400 ps on its inputs, much of it in hold buffers for the 0 ps minimum,
and about 200 ps on its outputs. With the trunk trimmed, the top's worst slice
input would need about 530 to 595 ps, which is an estimate from instance
derates in a separate openroad session and not from sign-off (``runs/top_timing_paths.rst``).
The signed-off slice's worst setup path is an input (``coef_row[2]`` to
``coef_row_q[2]``, +7.8 ps at SS).

At FF the slice held its outputs about 60 ps past its mean arrival on the
second route, and the top's gather hold counts on it. An output minimum of
-40 ps in the slice's constraints would keep that margin from a later slice
ECO. It was proposed but is not in ``constraints/pcu_slice.sdc``.

A flat chip run takes the mean arrival over the slices' registers too, so every
port reference moves. On the top's fourth route it moved 220 ps earlier at SS
and 118 ps earlier at FF than in the top's own sign-off, which makes input hold
and output setup worse (``runs/flat_timing.rst``).

SRAM models
===========

The kit's SRAM libraries give a typical view only. ``constraints/pcu_slice.sdc``
therefore derates their cell delays by 10% each way (0.90 early, 1.10 late), twice
the 5% of the standard cells, and the same typical view is read at every corner.
Every figure that rests on it is an estimate. That covers every path into or out
of an SRAM, the slice's setup slack, the slice's power with the SRAMs in it
(58.9 mW in the workload at TT, slice sign-off) and so the loads of the top's drop
analysis. The SRAM clock offset was also chosen from setup and hold slack on
these models. Every slice port is registered at the slice edge, so no arc of the
slice's Liberty views passes through an SRAM, and the insertion files leave the
SRAMs out.

A chip-level simulation needs the project's plain models in ``sim/``, because
the kit has no behavioural model of ``fakeram7_64x256`` and its model of
``fakeram_256x128`` ORs each write into the old word and reads X while idle.

Kit update
==========

The late kit update bans the SLVT flip-flops (scan flops included) and
``XOR2xp5`` and ``XNOR2xp5`` in every Vt, 38 cells in all, and raises the wire
capacitance of M1 to M4 by 12% in both the layer RC and the extraction rules
(``doc/kit_update.rst``). ``make kit-update`` applies it to a copy of the kit
under ``build/platform_eco/asap7``, and ``make kit-update-check`` holds the copy
to the kit. With the copy's rules, sign-off's parasitics check on the frozen
slice read 52.78 pF of net capacitance against 47.99 pF, 10.0% more and not
12%, because the wiring on M5 is unchanged.

The ECO on the updated kit re-closes the routed slice once, which serves all
eight copies, and then the routed top, against the same limits
(``runs/slice_kit_eco.rst``, ``runs/top_kit_eco.rst``). Its pins, outline and
abstract are the frozen ones, so the chip's floorplan and pin plan do not
change. What changes for integration:

* Banned cells at freeze, counted by ``eco/count_banned.tcl``: the slice held
  none; the top's own cells held 29 SLVT scan flops, which the ECO swapped for
  their LVT twins. Neither level held ``XOR2xp5`` or ``XNOR2xp5`` (the stock
  don't-use list already bars ``*xp*`` cells). After the ECO no banned
  instance is left at either level.
* The slice: 97 Vt swaps to SLVT (95 for setup, 2 for slew) and one buffer;
  setup +3.5 ps at SS and hold +1.5 ps at FF at its sign-off on the updated
  kit, drop 0.89%. Its mean register arrival in the ECO's views is 413.3,
  318.4 and 265.0 ps at SS, TT and FF (407.2, 313.5 and 260.9 ps frozen), so
  the top's tree, which is frozen, sees the slices about 6 ps later.
* The top: eight stages of swaps, repeaters, hold cells and moves, two of
  them with a route of every signal net (``eco/top_eco.mk``); its clock
  tree, pins, outline and logic are the frozen ones. On the top that the
  make files build (``runs/top_rebuild.rst``) the first stage found no
  banned instance, and the stages added 137 cells and resized 187; on the
  updated kit its sign-off passes (SIGNOFF PASS, 31 checks,
  ``build/signoff/top_eco``), setup +6.0 ps at SS and hold +3.2 ps at FF,
  and its SLVT share is 17.3% of its own cells. Flat timing with the slices
  passes at SS and FF in both modes at freeze and after the kit update
  (``runs/flat_timing.rst``). Release 1.1's kept top, which the make files
  no longer build, missed flat setup at freeze by 41.1 ps.
* Slice inputs and slew: the slice's Liberty views give each input one setup
  and one hold value, whatever the slew at the pin, so a slow edge at a slice
  input costs the slice's first cells more than a top that reads the views
  sees (up to 185 ps behind about 1 ns of slew at SS, found by flat timing).
  The kit-update ECO's closing stage gives each slice input over 300 ps at SS
  with under 250 ps of setup slack in the top's view a repeater of its own
  (20 inputs). The other slice inputs keep their edges (459 over 300 ps at SS
  after the ECO, each with at least 250 ps of setup slack in the top's view);
  flat timing meets them. A chip that drives a slice
  of its own should keep its input edges near the slice's own and time the
  slice flat.

The ``eco`` views folder holds the views of both levels after the ECO.
