==========
Kit update
==========

The kit update lands after the frozen design signs off. It bans the SLVT
flip-flops and the lowest-drive XOR and XNOR cells (``XOR2xp5`` and
``XNOR2xp5``) in every Vt, and raises the wire capacitance of M1 to M4 by 12% in
both the layer RC and the extraction rules. The installed kit itself is left
unchanged.
``make kit-update`` copies the installed ASAP7 platform to
``build/platform_eco/asap7`` with ``flow/common/make_platform.sh``, as the flow
makes its own copy, and ``eco/kit_update.py`` then rewrites three files of the
copy:

.. list-table::
   :header-rows: 1

   * - file
     - read by
     - change
   * - ``setRC.tcl``
     - every flow stage (from ``PLATFORM_DIR``), ``flow/common/eco.tcl``
       (``SET_RC_TCL``), the view and placed-timing scripts
     - ``set_layer_rc`` capacitance of M1 to M4 times 1.12
   * - ``rcx_patterns.rules``
     - the flow's final report and the ECO (``RCX_RULES``), and sign-off if its
       configuration names the copy
     - capacitance columns of every Metal 1 to 4 capacitance table times 1.12
   * - ``config.mk``
     - the flow (``DONT_USE_CELLS``)
     - the banned cells added to the don't-use list

Each file is rebuilt from the installed kit's original on every run, so a second
run does not scale the figures twice. The copy also holds ``kit_update.txt``,
which records the scale and the banned patterns.

Banned cells
============

A cell is banned when it is an SLVT cell (name ending in ``_ASAP7_75t_SL``) that
is a flip-flop, or when it is ``XOR2xp5`` or ``XNOR2xp5`` in any Vt (``R``,
``L``, ``SL`` and ``SRAM``). A flip-flop here is an edge-triggered storage cell,
which Liberty models with an ``ff`` or ``ff_bank`` group. The kit's sequential
families fall as follows.

.. list-table::
   :header-rows: 1

   * - family
     - Liberty model
     - banned in SLVT
     - reason
   * - plain flops ``DFF*``
     - ``ff``, ``ff_bank`` for the two-bit and four-bit ones
     - yes
     - edge-triggered flip-flops, both clock edges and the asynchronous set and
       reset flop included
   * - ``DFHV2X*``
     - none (LEF only)
     - yes
     - two-bit flip-flops by name. The flow cannot place them without Liberty,
       so the ban only catches one instantiated by name.
   * - scan flops ``SDF*``
     - ``ff``
     - yes
     - a scan flop is a D flip-flop with a scan multiplexer in front. Every
       register of both levels is a scan flop after scan insertion, so a ban
       without them would ban nothing that the design holds.
   * - latches ``DHL*``, ``DLL*``
     - ``latch``
     - no
     - level-sensitive, not flip-flops. The design has none.
   * - clock gates ``ICG*``
     - ``clock_gating_integrated_cell`` with a ``statetable``
     - no
     - a latch and an AND gate that gate the clock and store no data

The ban covers 38 cells of the kit. Every name below ends in ``_ASAP7_75t_SL``
for the flip-flops, and in ``_ASAP7_75t_`` followed by the Vt for the gates.

.. list-table::
   :header-rows: 1

   * - family
     - name patterns
     - cells
   * - SLVT flip-flops (30)
     - ``DFF*_ASAP7_75t_SL``, ``DFH*_ASAP7_75t_SL``, ``SDF*_ASAP7_75t_SL``
     - ``DFFHQNx1`` to ``x3``, ``DFFHQx4``, ``DFFLQNx1`` to ``x3``, ``DFFLQx4``,
       ``DFFASRHQNx1``, ``DFFHQNV2Xx1`` to ``x3``, ``DFFHQNH2V2Xx1`` to ``x3``,
       ``DFFHQNV4Xx1`` to ``x3``, ``DFHV2Xx1`` to ``x4``, ``SDFHx1`` to ``x4``,
       ``SDFLx1`` to ``x4``
   * - ``XOR2xp5`` (4)
     - ``XOR2xp5_ASAP7_75t_*``
     - ``R``, ``L``, ``SL``, ``SRAM``
   * - ``XNOR2xp5`` (4)
     - ``XNOR2xp5_ASAP7_75t_*``
     - ``R``, ``L``, ``SL``, ``SRAM``

The update appends the patterns to ``DONT_USE_CELLS`` in the copy's
``config.mk``. The flow gives ``DONT_USE_CELLS`` on make's command line, which
overrides the platform's value, so the copy's list takes effect only in a flow
that does not. ``eco/eco.mk`` therefore also gives the extended lists as
``KIT_UPDATE_SLICE_DONT_USE`` and ``KIT_UPDATE_TOP_DONT_USE``, and an ECO run on
the updated kit passes them as ``SLICE_DONT_USE`` and ``TOP_DONT_USE`` together
with ``SLICE_PLATFORM_DIR`` and ``TOP_PLATFORM_DIR``. Note that the flow's own
list already holds ``SDF*`` and ``*xp*_ASAP7*``, which keep scan flops and both
gates out of synthesis and repair, but it does not hold the plain SLVT flops, and
scan insertion swaps masters in the database without asking the list. The ban
patterns are kept complete on their own for that reason.

Wire capacitance
================

Layer RC
--------

The flow estimates parasitics from the ``set_layer_rc`` lines of ``setRC.tcl``
before routing and after global routing. The update multiplies the capacitance
of M1 to M4 by 1.12 and leaves their resistance unchanged.

.. list-table::
   :header-rows: 1

   * - layer
     - kit capacitance (fF/um)
     - updated (fF/um)
   * - M1
     - 1e-10
     - 1.12e-10
   * - M2
     - 0.184542
     - 0.20668704
   * - M3
     - 0.153955
     - 0.1724296
   * - M4
     - 0.189434
     - 0.21216608

The kit sets M1 to a token 1e-10 in place of a negative fit, so the layer RC of
M1 stays negligible after the update, and M1 wiring is counted only after
extraction. The ``set_wire_rc -signal`` and ``-clock`` lines stay as they are,
because they are averages over all layers for placement estimates and not
figures of one layer. The clock trees set their wire RC from M5 with
``set_wire_rc -clock -layer M5``, which the update does not touch.

Extraction rules
----------------

``rcx_patterns.rules`` describes each metal in tables. Metal N of the rules is
the Nth routing layer of the technology LEF (Metal 1 to 4 are M1 to M4, 18, 18,
18 and 24 nm wide). A table describes a wire on Metal N over another metal
(``OVER``), under one (``UNDER``), between two (``OVER k UNDER m``), beside
diagonal wires above (``DIAGUNDER``), and its resistance (``RESOVER``). Each row
holds a spacing, a coupling capacitance, a fringe capacitance (the diagonal
capacitance in ``DIAGUNDER``) and a resistance. ``RESOVER`` rows hold two
spacings, a width and the resistance, and no capacitance.

The update multiplies the coupling and fringe columns of every row of every
``OVER``, ``UNDER``, ``OVER k UNDER m`` and ``DIAGUNDER`` table of Metal 1 to 4
by 1.12. Spacings, resistance and the ``RESOVER`` tables are unchanged, and so
are the tables of Metal 5 and up, because those give the capacitance of wires on
the upper layers, including their capacitance to M1 to M4 below.

.. list-table::
   :header-rows: 1

   * - metal
     - rows scaled
     - nonzero capacitances scaled
   * - 1
     - 160
     - 185
   * - 2
     - 244
     - 331
   * - 3
     - 304
     - 416
   * - 4
     - 340
     - 514

Sign-off
--------

Sign-off extracts parasitics itself with OpenROAD's ``extract_parasitics`` on
its own final database, and reads neither ``setRC.tcl`` nor any don't-use list.
For ASAP7 it takes one rules file for all three corners (SS, TT and FF),
``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, extracts once and uses the
result unscaled at every corner. Via resistance is its own. A sign-off
configuration on the updated kit therefore lists the three corners, each with
the copy's rules:

.. code-block:: toml

   [[corner]]
   name = "SS"
   rcx = "build/platform_eco/asap7/rcx_patterns.rules"

   [[corner]]
   name = "TT"
   rcx = "build/platform_eco/asap7/rcx_patterns.rules"

   [[corner]]
   name = "FF"
   rcx = "build/platform_eco/asap7/rcx_patterns.rules"

With these entries added to ``signoff/pcu_slice.toml``, ``signoff run --only
parasitics,corners`` on the frozen slice read the copy's rules for all three
corners, and both checks passed. Its net capacitance came to 52.78 pF against
47.99 pF with the kit's rules (10.0% more, median net 12.0%), since the M5
wiring is unchanged.

Checks
======

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make kit-update``
     - makes the copy and applies the update
   * - ``make kit-update-check``
     - ``eco/check_kit_update.py`` compares the copy with the installed kit. Every
       M1 to M4 capacitance must be 1.12 times the kit's within 1e-6, and every
       other figure equal. The banned cells are found from the kit's Liberty
       functions (``ff`` and ``ff_bank`` groups of SLVT cells, and the two gate
       names), not from the ban patterns, and each must match the copy's
       ``DONT_USE_CELLS`` and both levels' ECO lists. A line that it cannot
       parse, a missing file or a table whose row count disagrees with its
       header fails the check.
   * - ``make kit-update-check-test``
     - the check must fail on the flow's unpatched copy (``build/platform/asap7``,
       with the flow's list), and on four faults made from the updated copy by
       ``tests/cases/kit_update_faults.py``: one M3 row left at the kit's
       figures, one row cut to three columns, ``DFF*_ASAP7_75t_SL`` taken out of
       the copy's list, and ``setRC.tcl`` missing
   * - ``make count-banned``
     - ``eco/count_banned.tcl`` counts the banned instances of each family in
       the routed slice and top (``COUNT_SLICE_DB``, ``COUNT_TOP_DB``) and fails
       when any is present. The top counts its own cells, and each slice copy
       holds what the slice database holds.
   * - ``make count-banned-test``
     - the count must fail on ``tests/cases/banned_cells.tcl``, a block with two
       SLVT flip-flops, two ``XOR2xp5`` and one ``XNOR2xp5``, with exactly those
       counts, must pass on the allowed neighbours alone (an LVT scan flop, SLVT
       latches and clock gate, and larger XOR and XNOR cells), and must fail
       without a database

Banned instances in the frozen layouts
======================================

``make count-banned`` on the routed databases in ``build/`` at commit 501fb05
found the following. The ECO must bring every row to zero.

.. list-table::
   :header-rows: 1

   * - level
     - SLVT flip-flops
     - ``XOR2xp5``
     - ``XNOR2xp5``
   * - ``pcu_slice`` (each of eight copies)
     - 0
     - 0
     - 0
   * - ``pcu_top`` (own cells)
     - 9
     - 0
     - 0

The nine in the top are ``SDFHx1`` and ``SDFHx4`` scan flops: seven in the east
capture bus stage (``u_capture_east``), the south fan-out's ``row_rst_n`` and one
bit of the sequencer's ``beat_sample``.
