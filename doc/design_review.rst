=============
Design review
=============

Each row is a fault of the architecture that was shown on a concrete case before
design work started, with its severity, the change made in ``doc/plan.rst`` or the
reason for none, and the bench run, flow run or sign-off item that keeps it
covered. Rows R1 to R11 come from the first review and C1 to C6 from a second
reading of the fixed architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``bf_ready`` was the AND of the slices' registered readiness, three cycles
       late. With ``bf_valid`` held high after an output stall, beats were taken
       at cycles 0 to 3 and three were lost, and after reset the input stayed ready
       for four cycles while the top was still in reset.
     - serious
     - ``bf_ready`` comes from a top register, high only with ``ENABLE``, no reset
       active (the slices' reset pipeline included), 25 cycles since the last
       acceptance and fewer than four credits. Slices take every beat and have no
       ready.
     - ``pcu_top_tb +test=backpressure``, ``+test=reset_core`` and
       ``+test=reset_both`` (no beat taken during a reset or lost after it)
   * - R2
     - ``reg_req`` went straight into the ``clk`` synchronizer, so its 4 ns budget
       was never timed. A request raised in the first ``reg_clk`` cycle after
       ``reg_rst_n`` ended was performed while the ``reg_clk`` side was still in
       reset, and a core reset during a read could give ``reg_ack`` with data 0.
     - serious
     - ``reg_*`` are registered in ``reg_clk`` flops, each reset is synchronized
       into both domains, an access starts only when neither reset is active and
       completes once started, and ``reg_ack`` is held low while the ``reg_clk``
       side sees the core in reset. Both resets last at least 40 ns. The read data
       behind ``reg_rdata`` holds through a core reset, since the ``reg_clk`` side
       can load it in the two cycles before it sees the reset.
     - ``pcu_top_tb +test=reset_core``, ``+test=reset_reg`` and
       ``+test=reset_both``
   * - R3
     - The register file's clock gate opened only on a write strobe, and no access
       starts during reset, so ``ENABLE``, the zone-to-set table and the output
       shift kept their power-up values. The sequencer's control outputs were X
       after reset in a four-state simulation.
     - serious
     - ``pcu_clock_gate`` ORs its domain's reset into the enable. The ICG latch
       counts in the minimum reset length.
     - the four-state Icarus reset simulation in ``make signoff``, sign-off
       ``gatesim`` from random starts, ``pcu_top_tb +test=reset_both``
   * - R4
     - The leakage scale had no range. A quiet zone with ``a = 2, b = 1`` gives a
       scale of 3 and ``a = 32767, b = 32766`` gives 65,533. Any fixed width wraps
       that to an arbitrary sign, and the next pair then adds the fundamental to
       the harmonic across the zone.
     - serious
     - ``k`` is signed Q2.14. The divider saturates and sets a sticky
       ``SCALE_SAT`` bit, and a zone with ``DD = 0`` keeps its scale.
     - ``pcu_slice_tb +test=scale``, ``pcu_top_tb +test=saturation``
   * - R5
     - Two stacked ``fakeram_256x128`` need 168 um of core height, and the first
       netlist at 53% gives a core of about 165 um. The top stays 2:1 only with
       square slices, so the slice cannot grow taller.
     - serious
     - The line store stood as two pairs facing pin edge to pin edge across a 6
       to 8 um channel, at the north-west and north-east corners. The first
       netlist then gave a core of 172.8 um, and the pairs' channel overflowed
       global routing, so the macros now stand stacked in two columns along the
       west and east edges (168 um of the 172.8).
     - the slice floorplans at the chosen ``LANES`` (``runs/line_store_columns.rst``),
       held by the CI floorplan check (macros inside the core, orientation, pin
       edges, utilization)
   * - R6
     - The slice output FIFO was left out of the latency, which is 46 cycles and
       not 45.
     - minor
     - The budget table counts it.
     - ``pcu_top_tb +test=workload`` (``FIGURE latency_cycles``, at most 50)
   * - R7
     - Where history word ``n - 12`` comes from was not stated. At ``n = 64`` it
       is not among that period's reads, and the R register loses it a cycle after
       it is read.
     - minor
     - A hold register per stream keeps the last read of the period, cleared at a
       line start.
     - ``pcu_top_tb +test=history``, ``pcu_slice_tb +test=history``
   * - R8
     - The kit's line-store model ORs a write into the old word and reads X when
       idle, so from the second pair on the stored line is the OR of two lines.
     - minor
     - Plain models of both macros under ``sim/``.
     - ``pcu_top_tb +test=history`` (two pairs back to back with different data)
   * - R9
     - An overlong line wrapped the 13-bit index.
     - minor
     - Samples past the set line length are dropped and ``FRAME_ERROR`` is set.
     - ``pcu_top_tb +test=framing``
   * - R10
     - The budgets of ``bf_ready`` and ``env_ready`` contradicted the rule of the
       stricter figure on each interface.
     - minor
     - 500 ps on both, in the specification's limits.
     - sign-off ``sdc`` at ``pcu_top``
   * - R11
     - With ``scan_en`` held at 1 in shift and every ICG's test enable on
       ``scan_en``, OpenSTA passed no clock edge through the gates, so the flow
       saw no clock on about half of a slice's flops and left their shift paths
       out of hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` free and set only ``scan_mode``,
       so hold repair covers every shift path. Sign-off's ``shift`` mode still
       holds both at 1.
     - sign-off ``slack`` hold in ``shift`` at FF on both levels, and the flow's
       hold repair report (``runs/``)
   * - C1
     - After one bad pulse-A line, taking the next line as pulse A takes the
       broken pair's pulse-B line as pulse A, and every later line is paired with
       the wrong partner.
     - serious
     - The line after a bad pulse-A line is discarded whole, and the one after it
       is pulse A.
     - ``pcu_top_tb +test=framing``
   * - C2
     - Dropped beats took credits that no gathered sample ever returns. After four
       of them ``bf_ready`` stayed low for good and the input hung.
     - serious
     - Credits are counted only for accepted beats forwarded as pulse B.
     - ``pcu_top_tb +test=framing`` (repeated overlong lines)
   * - C3
     - Line and zone lengths allow up to 512 zones, with no defined scale or set
       past the eighth, and a line can end inside a zone. The last zone can then
       hold 8,080 samples.
     - serious
     - The zone is held at 7, a zone ends at the line end, and the correlation
       sums are 48 bits, sized for 8,192 samples.
     - ``pcu_top_tb +test=zones``, ``pcu_slice_tb +test=zones``
   * - C4
     - The claim was that sign-off's ``shift`` mode, with ``scan_en`` held at 1,
       leaves hold on the gated registers' shift paths unchecked.
     - none
     - Does not hold. Sign-off times registers behind a clock gate that is held
       open, so their shift paths are checked for hold at SS and FF, and an
       unclocked register fails ``constrained``. A project script timing the same
       would repeat a sign-off check. In the routed slice's run, the worst shift
       hold path at FF (-8.1 ps) starts at ``gen_lane[9].u_lane.product_m2[10]``,
       a register behind its lane's clock gate, and ``constrained`` passed.
     - sign-off ``slack`` hold in ``shift`` at SS and FF, and ``constrained``, on
       the slice (``runs/slice_first_signoff.rst``) and on the top, whose
       ``constrained`` passed (``runs/top_second_route.rst``)
   * - C5
     - The top's drop analysis had no stated load for the eight slices, so the
       top's 2% share could be judged with the slices drawing nothing.
     - minor
     - Every drop analysis of the top loads each slice's supply pins with the
       slice's full measured power, SRAMs and cells. Sign-off does so by default
       for a hardened block. The flow's own drop analysis at the top must take the
       same load and fail when the total leaves it out, which is not built yet.
       In the routed top's run, sign-off's power check counted each slice with
       the 58.67 mW of the slice's own run, and its drop analysis loaded the
       grid with 482 mW in all, so the slices' load is in the top's figure.
     - sign-off ``power`` and ``ir`` at ``pcu_top``
       (``runs/top_second_route.rst``)
   * - C6
     - After a core reset during an acknowledged access, a slow host still holds
       ``reg_req``. The ``clk`` side saw it as a new request and performed it again
       (``COEF_ADDR`` stepped twice), and the late acknowledge then completed the
       host's next request.
     - serious
     - An acknowledged flag in the ``reg_clk`` domain. The request is presented
       only while the flag is clear, and the flag clears when ``reg_req`` is low.
     - ``pcu_top_tb +test=reset_core`` with a slow host

Hand-off review of release 1.2
==============================

Release 1.2 was read as a hand-off, from a clean checkout with an empty
build folder and a plain ``make signoff``. Rows H1 to H5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - finding
     - severity
     - fix
     - run or test
   * - H1
     - The make files did not repeat the commands that built the release.
       The top's ECO stages had run at eight threads and its kit-update ECO
       at six, against defaults of four and three, and no stage held its
       thread count among its settings, so a plain ``make signoff`` could
       build a top that was never signed off.
     - serious
     - Each stage runs at the count that built the released database, and
       every stage that builds a database depends on a settings file with
       that count (commit 87abeef).
     - ``runs/thread_counts.rst``: a dry run whose 137 thread counts equal
       the released logs', the routing ECO run again at its pinned count
       (database and DEF byte for byte the released ones), and the plain
       ``make signoff`` from an empty build folder with each start recorded
   * - H2
     - Four mutants survived (slice 16 and 105, top 3 and 7), each a
       promised behaviour that no port shows: lane clocks gated in idle
       cycles, line-store slots loading in reset, lane enables clearing on
       reset, slots loading only on their write strobe.
     - minor
     - The behaviours are stated in ``doc/plan.rst`` and checked by unit
       assertions (``assertions/pcu_unit_assertions.sv``) in a project
       check of their own. Sign-off's benches cannot carry them, so the four
       stay survivors there.
     - ``make unit-assertions`` and its failing cases, one for each mutant;
       the mutants of both levels with the same draw, ``runs/mutants.rst``
   * - H3
     - Records and documents said that a person did the work ("We looked at
       each survivor", "We measured", "we now build").
     - minor
     - The passages say what was run or read and what it showed (commit
       7511b01, 59 passages in 21 files, and five flow comments).
     - a search of ``doc/``, ``runs/``, the README and the comments for
       "we", "our", "us", "by hand" and "manually"
   * - H4
     - The benches and the reference model had no guard while later jobs
       change the layout.
     - minor
     - The lock covers ``tb/`` (the benches and the model), copied from the
       locked set, with a pending list that lets open items stand while a
       job is under way.
     - ``signoff lock`` (LOCK PASS, 5 locked files) and the lock check in
       CI
   * - H5
     - CI took 1,421 s and 1,455 s at the last two landings, and its time
       with the machine to itself after commit 7dc80b9 was not measured.
     - minor
     - Measured on a clean clone with an empty HOME and nothing else
       running; no check was dropped.
     - a clean clone of release 1.3 (64fc31c) passed CI in 889 s with
       nothing else running (README)
