============
Mealybug-PCU
============

Mealybug-PCU is the pulse compressor of an ultrasound receiver. It takes eight
beamformed lines of 16-bit RF at 40 MS/s, combines each pulse-inversion pair into
a second-harmonic and a fundamental stream, cancels the residual linear leakage in
the harmonic stream, and compresses both streams with mismatched FIR filters. It
is built on ASAP7 at 1.0 GHz as eight identical hardened line slices
(``pcu_slice``) inside a top level (``pcu_top``), and delivers 640 Msamples/s.

The core clock runs at 25 times the sample rate, so a slice has 25 cycles for
every sample. On pulse A a slice only stores its line. On pulse B it reads back
the stored sample at the same depth, forms sum and difference, subtracts a scaled
copy of the difference from the sum, and runs each stream through its own filter
of ``12 * LANES`` taps (120 at the planned ``LANES = 10``). The top frames the
lines into pairs and zones, paces the input, loads the coefficients, gathers the
results onto the output and holds the register port, which runs on a clock of its
own. The ports and registers are specified in ``doc/interface.rst``.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cell estimate
     - routing
     - supply
   * - ``pcu_slice``
     - 8, hardened, all in one orientation
     - 27,000 at ``LANES = 10``
     - M1 to M5
     - pins on M5
   * - ``pcu_top``
     - 1
     - 14,000 of its own
     - M1 to M7
     - M6 to M9 grid, M6 and M7 over the slices too

All eight slices run in lockstep. Every input beat carries one sample of every
line, and the top hands each slice its 16 bits together with the pair phase, the
sample index, the zone and the coefficient set. Slice ``i`` takes line ``i``
(``bf_data[16*i +: 16]``).

The common constants live in ``rtl/pcu_pkg.sv``: ``LANES``, ``TAPS`` (12 taps per
lane per filter), ``PERIOD`` (25 cycles), ``FIFO_DEPTH`` (4), ``SLICES`` (8),
``HARM_DELAY`` (6) and the register addresses.

Slice
=====

A pulse-B sample passes through the slice units in this order.

Line store
   On pulse A the samples are packed eight to a 128-bit word (sample ``i`` in bits
   ``[16*(i%8) +: 16]``) and written to one of four ``fakeram_256x128`` macros.
   Index bits ``[12:11]`` pick the macro and ``[10:3]`` the word. A word is
   written when ``i % 8 == 7`` or on the last sample of the line. The macros have
   no write mask, so the tail of a partial last word holds stale samples, which
   are never read. On pulse B, sample ``n`` reads the word that holds ``a[n]``.

   The word is collected in a write buffer of eight 16-bit slots, one for each
   sample of the word, each behind its own clock gate. A slot loads the input
   register's sample only on the pulse-A write strobe of its own index and holds
   it until the word is written. The buffer has no reset, but a core reset opens
   every slot gate, so in each reset cycle every slot loads the input sample.
   Unit assertions check both rules in every bench run (``make unit-assertions``).

Pair combine
   ``s = a + b`` (harmonic) and ``d = a - b`` (fundamental).

Correlation and scale fit
   During pulse B an accumulator sums ``s*d`` and ``d*d`` over each depth zone. At
   the zone's last sample a sequential divider fits the zone's scale ``k[z]`` and
   writes it to an eight-entry scale table, for use by the same zone of the
   following pairs. A fit takes 37 cycles, because each of its 17 divide steps
   takes two cycles to keep the 48-bit subtract within the clock period. Two zone
   ends can be one sample apart (a line of 65 samples with zones of 16 ends zone 3
   at index 63 and zone 4 at index 64). That only happens for a one-sample last
   zone, whose sums stay in the accumulators until the next pulse-B line, so its
   fit waits in a one-entry queue and is still exact.

Leakage cancel
   ``s' = s - k[z] * d``, rounded as given under number formats.

History
   ``s'`` and ``d`` are halved, rounded and saturated to 16 bits (``h`` and ``f``)
   and written to one ``fakeram7_64x256`` each. The front end hands ``h`` to the
   filter engine exactly ``HARM_DELAY = 6`` cycles after ``f``, because the cancel
   needs the multiply by ``k``. The harmonic word is still written well before the
   harmonic reads start, twelve cycles into the filter.

Coefficients
   Two more ``fakeram7_64x256`` macros hold the fundamental and harmonic
   coefficients, four sets of 12 rows each. Rows are loaded through a staging row
   and committed in a cycle in which the macro is not read.

MAC lanes
   In each 25-cycle period every lane does 12 multiply-accumulates of the
   fundamental filter, then 12 of the harmonic filter. The 25th cycle is spare.
   The lane registers run on a gated clock, which the engine's lane enable
   opens while any lane stage holds a read, so an idle lane gets no clock edge.
   The core reset clears the lane enable. ``make unit-assertions`` checks both
   rules in every bench run.

Reduction and output
   At the end of each filter the ``LANES`` accumulators are summed in a pipelined
   tree, shifted by the stream's output shift, rounded and saturated to 16 bits.
   A four-entry output FIFO holds ``{harmonic, fundamental}`` with the first and
   last flags, and ``out_*`` is driven from a register.

Each fundamental macro is read on 12 cycles of a period and written on one, and
the same holds for the harmonic pair, so every single-port macro has at least 12
free cycles a period. A coefficient commit therefore waits at most 12 cycles.

The lane pipeline is the slice's critical loop. Each stage is one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R
     - SRAM ``rd_out`` of the two history or the two coefficient macros, 2:1 stream
       select, read register by the macros
   * - L
     - lane operand register, placed at the lane
   * - M1
     - signed 16 x 16 partial products compressed to two rows
   * - M2
     - carry-propagate add to the 32-bit product
   * - A
     - ``acc <= first ? product : acc + product``, 40 bits, sign-extended

The accumulate in A must close in one cycle. It is a 40-bit parallel-prefix adder
with a 2:1 select in front of the register, about 500 ps at SS, and the stock
adder map must not turn it into a ripple chain. The R register feeds 160 bits of
samples and 160 bits of coefficients to the ten lanes every cycle, which is why
the L register sits at the lane and R at the macros.

Number formats
==============

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity, and ``sat16(v)`` clamps ``v`` to [-32768, 32767].
The reference model in ``tb/model/pcu_model_pkg.sv`` follows these rules bit for
bit.

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - definition
     - range and reason for the width
   * - ``a``, ``b``
     - 16
     - pulse-A and pulse-B samples at the same index ``n``
     -
   * - ``s``, ``d``
     - 17
     - ``a + b`` and ``a - b``, exact
     - [-65536, 65534] and [-65535, 65535]
   * - ``SD``
     - 48 signed
     - sum of ``s*d`` over the zone, exact
     - ``|s*d| = |a*a - b*b| <= 2^30``, so 8,192 samples give at most ``2^43``
   * - ``DD``
     - 48 unsigned
     - sum of ``d*d`` over the zone, exact
     - ``d*d < 2^32``, so 8,192 samples stay below ``2^45``
   * - ``k``
     - 16, Q2.14
     - scale of a zone, from the fit rule below
     - -2.0 to 2.0 - 2^-14
   * - ``k*d``
     - 33
     - exact product
     -
   * - ``c``
     - 18
     - ``(k*d + 8192) >>> 14``
     - magnitude at most 131,070
   * - ``s'``
     - 19
     - ``s - c``, exact
     - [-196606, 196604]
   * - ``h``
     - 16
     - ``sat16((s' + 1) >>> 1)``
     - harmonic history sample
   * - ``f``
     - 16
     - ``sat16((d + 1) >>> 1)``
     - fundamental history sample, saturates only at ``d = 65535``
   * - product
     - 32
     - coefficient times history sample
     - magnitude at most ``2^30``
   * - lane accumulator
     - 40
     - sum of 12 products
     - below ``2^34``
   * - ``y``
     - 40
     - sum of the ``LANES`` accumulators, exact
     - ``144 * 2^30 < 2^38`` even at ``LANES = 12``
   * - output
     - 16
     - ``sat16((y + r) >>> shift)``, ``r = 2^(shift-1)`` for ``shift > 0``, else 0
     - ``shift`` is 5 bits (0 to 31) for each stream

Each filter computes ``y[n]``, the sum over ``t = 0 .. 12*LANES - 1`` of
``w[t] * x[n - t]``. Here ``x`` is the stream's history (``f`` or ``h``), with
``x[m] = 0`` for ``m < 0`` and ``m`` counted from the first sample of the pulse-B
line, and ``w`` is the stream's coefficient set chosen by the zone of sample ``n``.

The 48-bit sums leave three bits over the worst zone. A zone can be almost a
whole line long, because the last zone is held to the line end (zone 7 of a line
of 8,192 samples with zones of 16 has 8,080 samples).

Scale fit
---------

At the end of zone ``z`` the divider applies this rule:

- If ``DD == 0``, ``k[z]`` keeps its value and no flag is raised.
- Otherwise ``Q = floor(|SD| * 16384 / DD)``.
- If ``SD >= 0``, ``k[z] = min(Q, 32767)``.
- If ``SD < 0``, ``k[z] = -Q`` for ``Q <= 32768``, else -32768.

When ``Q`` is clamped the slice pulses ``out_scale_sat`` for one cycle, and the top
sets the slice's ``STATUS.SCALE_SAT`` bit. Note that a negative fit of exactly
-2.0 (``Q = 32768``) is not a clamp. A quiet zone can give a quotient in the
thousands (``a = 2, b = 1`` alone gives ``Q = 49152``), which is why the divider
saturates instead of wrapping.

The scale table resets to 0 on a core reset only. Enabling or disabling the block
leaves it as it is, so the first pair after reset runs with no cancellation.

As an example, take a zone of one sample with ``a = 100`` and ``b = -90``. Then
``s = 10``, ``d = 190``, ``SD = 1900`` and ``DD = 36100``, so
``Q = floor(1900 * 16384 / 36100) = 862`` and ``k = 862`` (0.0526). On the next
pair with the same samples, ``c = (862 * 190 + 8192) >>> 14 = 10`` and ``s' = 0``,
so ``h = 0`` and ``f = 95``.

Output shift
------------

The reset shift of 15 for both streams suits coefficients in Q1.15. For example a
single tap of 16384 (0.5) on ``f = 1000`` gives ``y = 16,384,000`` and an output of
``(16,384,000 + 16,384) >>> 15 = 500``. A slice takes the shift pair that its
``cfg_shift_*`` inputs hold in the cycle in which it registers the first sample of
a pulse-B line, and keeps it for the whole line.

Zones and coefficient sets
==========================

The line length ``L`` (``LINE_LENGTH``, 64 to 8,192) and the zone length
``Z = 2^g`` (``ZONE_LOG2``, ``g`` from 4 to 10) are registers, so that short lines
can be simulated in seconds. The top computes, for each sample index ``i``:

- zone ``z = min(i >> g, 7)``, so the zone is held at 7 beyond the eighth zone
- zone end ``(i == L-1) || (z < 7 && (i & (Z-1)) == Z-1)``
- coefficient set ``ZONE_SET[2*z+1 : 2*z]``

A zone is fitted only at its zone-end sample, and the correlation sums restart at
the first sample of a pulse-B line and after every zone end. A zone that a line
leaves open, because the line ends early (a framing error) or the block is
disabled, is not fitted. Zones that a short line never reaches keep their scale.

For example, with ``L = 100`` and ``g = 4`` zones 0 to 5 end at indices 15, 31,
..., 95, zone 6 ends at the line end after four samples, and zone 7 keeps its old
scale. With ``L = 8192`` and ``g = 4`` zones 0 to 6 end at 15 to 111 and zone 7
runs from 112 to the line end.

The reset ``ZONE_SET`` of ``0xFA50`` gives set 0 to zones 0 and 1, set 1 to zones
2 and 3, set 2 to zones 4 and 5 and set 3 to zones 6 and 7, which follows the
downshift of the center frequency with depth.

History and coefficient layout
==============================

Each history word serves all lanes in one read. Word ``n`` holds ``x[n - 12*l]``
in field ``l`` (bits ``[16*l +: 16]``), and is built from word ``n - 12`` shifted up
one field with ``x[n]`` in field 0. A read of word ``n - j`` gives lane ``l`` the
sample ``x[n - j - 12*l]``, which is tap ``t = 12*l + j``. Row ``j`` of a coefficient
set holds ``w[12*l + j]`` in field ``l``, so the same read index ``j`` serves both
macros. Fields at and above ``LANES`` are unused.

The reads of period ``n`` are words ``n`` down to ``n - 11`` (``j = 0`` to 11), so
word ``n - 12`` is not among them. It was the last read of the previous period,
and each stream keeps that read in a hold register of ``16 * LANES`` bits until
word ``n`` is built. Addresses are taken modulo 64. Samples before the first of
the line read as zero, so the hold registers are cleared at a line start and any
read of a word ``n - j < 0`` is masked to zero, since that address holds an older
line.

A worked example: at ``n = 40`` the read ``j = 5`` fetches history word 35 and
coefficient row 5. Field 2 of word 35 holds ``x[35 - 24] = x[11]`` and field 2 of
row 5 holds ``w[29]``, so lane 2 adds ``w[29] * x[11]``, which is tap 29 of
``y[40]`` (``40 - 29 = 11``). Word 40 itself was built from word 28, read as
``j = 11`` at ``n = 39``, whose field 1 (``x[16]``) moved to field 2. At ``n = 5``
the read ``j = 8`` asks for word -3, which is masked.

Top
===

Sequencer
   Frames lines by ``bf_first``, assigns pulse A and B, counts the index, and
   computes phase, zone, zone end, set, first and last for every forwarded beat.
   ``LINE_LENGTH``, ``ZONE_LOG2`` and ``ZONE_SET`` are latched at the first beat of
   every line taken as pulse A and hold for the pair.

Fan-out
   The input is registered at the south edge and again near each row of slices, so
   every slice gets its beat two cycles after acceptance. Slices take every beat
   and have no ready of their own.

Flow control
   Drives ``bf_ready`` from a register (see below).

Gather
   Takes one entry from all eight slice FIFOs and sends it as four 64-bit beats,
   each carrying two lines.

Register block
   Holds the registers in the ``clk`` domain, behind a clock gate.

Coefficient loader
   Broadcasts each ``COEF_DATA`` write over the ``coef_*`` bus to all slices.

Register port
   Registers ``reg_*`` in ``reg_clk`` flops and crosses to ``clk`` as described
   under clocks.

Resets
   One reset synchronizer for each pin in its own domain, one synchronizer for each
   pin into the other domain, and the two-stage reset pipeline to the slices.

Capture bus
   ``cap_out`` is ``cap_in`` delayed by exactly two ``clk`` cycles, through two
   register stages with no reset and no enable. The neighbours' budgets fix that
   latency.

Sequencing and flow control
===========================

A line starts at an accepted beat with ``bf_first``. After reset and after
``CTRL.ENABLE`` is set, the sequencer waits for such a beat, and beats before it
are taken and dropped without error. That line is pulse A, and lines then
alternate A and B. A beat is forwarded to the slices when its index is below
``L``, with ``in_first`` at index 0, ``in_last`` at index ``L - 1`` and ``in_phase`` 0
for A and 1 for B.

``bf_ready`` is a register. It is high only when all of these hold:

- ``CTRL.ENABLE`` is set.
- The core reset synchronizer and the slices' reset pipeline have both ended.
- At least 25 cycles have passed since the last acceptance (an acceptance at edge
  ``t`` allows the next at ``t + 25``, and ``bf_ready`` is high then if the other
  conditions hold).
- The credit counter is below 4.

The credit counter rises by one for every accepted beat that is forwarded as
pulse B, and falls by one when the gather takes a sample from all eight FIFOs. A
forwarded pulse-B beat makes exactly one FIFO entry in every slice, so with four
credits a FIFO of four entries can never overflow, whatever ``env_ready`` does.
Pulse-A beats and dropped beats make no output and take no credit, since nothing
would ever return it. Without backpressure a sample is gathered about 46 cycles
after acceptance, so at most two samples are in flight and the credit limit never
slows the input.

Error cases
-----------

A line is bad when it has fewer than ``L`` beats, which is seen when the next
``bf_first`` arrives, or more than ``L``, which is seen at its beat with index
``L``. Beats past ``L`` are taken and dropped, so the 13-bit index never wraps. A
bad line sets ``STATUS.FRAME_ERROR``.

.. list-table::
   :header-rows: 1

   * - case
     - seen at
     - forwarded
     - next line
   * - short pulse-A line
     - next ``bf_first``
     - all its beats
     - discarded, and the line after it is pulse A
   * - long pulse-A line
     - beat ``L``
     - its first ``L`` beats
     - discarded, and the line after it is pulse A
   * - short pulse-B line
     - next ``bf_first``
     - all its beats, which give outputs without a last flag
     - pulse A
   * - long pulse-B line
     - beat ``L``
     - its first ``L`` beats, a complete line
     - pulse A
   * - discarded line
     - not judged
     - none
     - pulse A
   * - ``bf_first`` before any line (after reset or enable)
     - no error
     - none before it
     - the ``bf_first`` line is pulse A
   * - scale fit out of range
     - zone end
     - not affected
     - not affected, ``STATUS.SCALE_SAT`` bit of the slice set

After a bad pulse-A line the beamformer's next line is almost certainly the
pulse-B line of the broken pair. Discarding it whole lets the pairing recover at
the following line, while taking it as pulse A would pair every later line with
the wrong partner. A short pulse-A line is noticed at the ``bf_first`` that starts
the discarded line.

Clearing ``CTRL.ENABLE`` stops acceptance within two cycles. Beats already taken
run through and their outputs are delivered. The open line is abandoned without a
judgement, its open zone is not fitted, and after the next enable the sequencer
waits for ``bf_first`` again.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous active-low
pins. Each goes through ``pcu_reset_sync`` in its own domain (two flops with no
reset, bypassed by ``scan_mode`` so that the tester controls reset) and through a
two-flop synchronizer into the other domain. ASAP7 scan flops have no asynchronous
reset, so all logic uses synchronous reset. The top passes the synchronized core
reset through two register stages to each slice's ``rst_n``, like the data.
``pcu_clock_gate`` ORs its domain's reset into the gate enable, so gated registers
see the reset too. Out of reset, a gate passes no clock edge in a cycle in which
its enable and ``scan_en`` are both low, which ``make unit-assertions`` checks at
every gate. Both pins are asserted together at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
   * - core (``rst_n``)
     - register file to its reset values (``ENABLE`` 0), sequencer, pacing and
       credit counters, gather and output register, the clk side of the register
       port, and in every slice the line state, pipelines, FIFO, coefficient
       staging and scale table
     - coefficient memory, line-store and history contents (never read before
       they are rewritten), the read data held for the register port, the capture
       bus
   * - register port (``reg_rst_n``)
     - request registers, acknowledged flag, ``reg_ack`` and ``reg_rdata``
     - the register file and the whole data path, which keep running

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``bf_ready`` and ``env_valid`` are low and ``reg_ack`` is held low once the
``reg_clk`` side sees the reset. A register request that the ``reg_clk`` side has not
acknowledged by the time it sees the core reset is performed after the reset ends
and then acknowledged. The
``reg_clk`` side can still load read data in the two ``reg_clk`` cycles before its
synchronizer shows the core reset, so the read data that ``reg_rdata`` is loaded
from holds its value through a core reset. The capture bus has no reset and keeps
passing data. The outcome of each reset during a register access is listed in
``doc/interface.rst``.

Minimum length
--------------

Each pin must stay low for at least 40 ns, four ``reg_clk`` periods. Only an edge
close to one of the pin's two transitions can go metastable, so at least three
``reg_clk`` edges sample a 40 ns pulse cleanly, and a two-flop synchronizer on
``reg_clk`` holds the reset for at least three edges. On ``clk`` it holds for at
least 38 cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - what it must clear
     - needed
     - given by 40 ns
   * - core, ``clk`` side
     - synchronizer (up to 3 cycles), slice reset pipeline (2 cycles), ICG latch,
       which passes the reset-forced enable in the low phase (counted as 1 cycle),
       then one edge at every register
     - reached within 6 cycles, 1 cycle long
     - 38 cycles
   * - core, seen on ``reg_clk``
     - one clean sample to hold ``reg_ack`` low, kept while the ack level cleared
       by the reset (about 4 ns after the pin) flushes through the two ack
       synchronizer flops
     - 2 edges
     - at least 3 edges
   * - register port
     - first edge clears the request, so the clk side drops its ack level within
       about 4 ns, and the second lets the first ack synchronizer flop sample that
       low level, so that a request registered after the reset cannot meet a stale
       acknowledge
     - 2 edges
     - at least 3 edges
   * - register port, seen on ``clk``
     - one clean sample through its synchronizer, so that the clk side starts no
       access while the ``reg_clk`` side is in reset
     - 2 cycles
     - 38 cycles

The ``reg_clk`` side sets the length, with one edge to spare. Both resets use the
same figure, since they are asserted together at power-up.

Latency and throughput
======================

The input is taken at most once every 25 cycles, so the block delivers 16 samples
per period, which is 640 Msamples/s, or 80 per slice. Latency counts from the edge
at which a beat is accepted on ``bf_*`` to the edge at which the pair-3 beat of
that sample is accepted on ``env_*``, with ``env_ready`` high. The limit is 50
cycles.

The table is the budget. The measured figure (``FIGURE latency_cycles`` of the top
workload run) replaces it once the RTL runs, and is recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 2
     - top input register and fan-out register
   * - 1
     - slice input register
   * - 2
     - line-store read and pair combine
   * - 2
     - fundamental history word built and written
   * - 24
     - 12 fundamental reads, then 12 harmonic reads (the harmonic word is written
       while the fundamental filter runs)
   * - 5
     - R, L, M1, M2 and A after the last read
   * - 3
     - reduction tree, shift, round and saturate
   * - 1
     - slice output FIFO write
   * - 1
     - slice output register
   * - 4
     - four gather beats
   * - 1
     - output register at the north edge
   * - 46
     - total, against a limit of 50

The slice's share, from its input register to ``out_valid``, is 38 cycles. The
four spare cycles are for stages that timing closure may still need, and a stage
added anywhere on this path is charged here.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - core clock
     - ``clk``
     - 1.0 ns
     - 10.0 ns
     - everything but the register port's front end
   * - register clock
     - ``reg_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 10.0 ns
     - register port handshake and top scan chain 67

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5% OCV.
Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF. The SRAMs have a typical
view only, so their timing carries a 10% derate and figures that rest on them are
estimates. SLVT cells may make up at most 28% of the cells at every level.

.. list-table::
   :header-rows: 1

   * - constraints
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - sign-off ``func``
     - 0
     - 0
     - func periods
   * - sign-off ``shift``
     - 1
     - 1
     - both at 100 MHz from the tester
   * - the flow's own
     - free
     - 0
     - func periods

The flow leaves ``scan_en`` free on purpose. Every clock gate has its test enable
on ``scan_en``, and OpenSTA passes no clock edge through an ICG whose test enable
is held at 1. With ``scan_en`` held, the flow would see no clock on the lanes, the
line-store write buffer, the coefficient staging, the correlation accumulators
and the register file, about half of a slice's flops, and would leave their shift
paths out of hold repair. With it free the gates pass the clock, and hold repair,
which does not depend on the period, covers every shift path. Sign-off then
checks ``shift`` with both pins held, and its timer passes the clock through a gate
that is held open, so the gated registers' shift paths are timed there too.

The two clocks meet only in the register port.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - registered request (``reg_req`` and not acknowledged)
     - ``reg_clk`` to ``clk``
     - two-flop synchronizer
   * - registered ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk`` to ``clk``
     - qualified data, stable while the request is high, delay bounded to one
       ``clk`` period
   * - ack level
     - ``clk`` to ``reg_clk``
     - two-flop synchronizer
   * - read data
     - ``clk`` to ``reg_clk``
     - qualified data, stable while the ack level is high, delay bounded to one
       ``reg_clk`` period
   * - ``rst_n``, ``reg_rst_n``
     - pin to both domains
     - ``pcu_reset_sync`` in the own domain, two-flop synchronizer into the other

A register access takes at least seven ``reg_clk`` cycles (the timing is given in
``doc/interface.rst``), so two ``COEF_DATA`` words reach the slices at least 60
``clk`` cycles apart, far more than the 12 cycles a commit can wait.

Test
====

The design has full scan. Each slice has eight chains (``scan_in[7:0]``,
``scan_out[7:0]``). The top has four chains of its own and brings every slice
chain to its own ports, so it has 68 chains.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
     - clock
   * - ``8*i + k`` (0 to 63)
     - slice ``i`` chain ``k``, connected straight through
     - ``clk``
   * - 64 to 66
     - top's own registers
     - ``clk``
   * - 67
     - top's own registers of the register port
     - ``reg_clk``

Scan ports stand in the RTL at both levels with the outputs tied low, and the flow
swaps the flops and stitches the chains. No chain mixes the two clocks, and no
chain ends on the first stage of a synchronizer. ``scan_en`` goes only to the
clock gates' test enables and ``scan_mode`` only to the reset synchronizer bypass.
ASAP7's scan flop has only an inverted output, so a chain may invert. The chain
lengths come from scan insertion and are recorded in ``runs/``. The project's
scripts in ``make signoff`` flush every chain in a shift simulation, and run a
four-state simulation in which no control output is unknown after reset.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - per slice
     - use per period on pulse B
     - power
   * - line store
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - one read (on pulse A one write per eight samples)
     - 2 mW
   * - harmonic and fundamental history
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 12 reads and one write each
     - 4 mW
   * - harmonic and fundamental coefficients
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 12 reads each, row commits in free cycles
     - 4 mW

Every macro sits behind a wrapper (``pcu_sram_256x128``, ``pcu_sram_64x256``).
The kit ships no behavioural model of ``fakeram7_64x256``, and its model of
``fakeram_256x128`` ORs a write into the old word and reads X while idle, so the
simulations use plain models of both under ``sim/``. The RTL never relies on
``rd_out`` holding between reads. All pins are on the macro's left edge on M4, and M1 to M4
are blocked over the macro, so inside a slice only M5 crosses a macro. The
coefficient memory is not reset.

Floorplans
==========

Slice
-----

The slice is near square at 53% starting utilization (cells and macros over the
core). Inputs arrive on the south edge and outputs leave on the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four ``fakeram_256x128``, 4 x 16.72 x 84.0
     - 5,618
   * - four ``fakeram7_64x256``, 4 x 33.25 x 46.8
     - 6,224
   * - cells of the first netlist, before scan, repair and clock tree
     - 2,600 to 3,800
   * - core at 53%, (11,842 + cells) / 0.53
     - 27,250 to 29,510
   * - side of the square core
     - 165 to 172 um

The cells then fill 17 to 22% of the area that the macros leave, which is the
room for scan (about 12% more area), repair, the clock tree and the wide lane
buses. The side is computed again from the first synthesis and recorded in
``runs/``.

- The four line-store macros stand in two columns, one along the west edge and
  one along the east edge, each of two macros stacked. Both columns face the core
  (the west one mirrored), so the packing, the read select and the SRAM hold
  buffers sit along the inside of each column. Two 84 um macros stacked need
  168 um of core height, and the core of the first netlist is 172.8 um high.
  The first layout had the two macros of a pair facing each other across a 7.56 um
  channel in the north corners, but that channel opened only to the north and
  south, and its buses overflowed global routing over the inner macro
  (``runs/line_store_columns.rst``).
- The four ``fakeram7_64x256`` form a block in the south centre, the harmonic
  history and coefficients on one side facing the fundamental pair across a spine
  channel. The spine holds the stream select and the R registers. The block is 2 x
  33.25 + 17.28, which is 84 um wide, and 2 x 46.8 = 93.6 um tall, on a 10.8 um
  channel along the south edge.
- Between each column and the block lies a pocket about 25 um wide, open to the
  north, and the area north of the block is open from column to column.
- The lanes fill the north centre and the pockets. The reduction tree and the
  output register sit at the north edge.
- The combine, cancel, correlation and divider logic sits between the line store
  and the macro block.

Overall the data flows from south to north. A sample enters at the south edge,
goes out to the line store, comes back through the combine and cancel to the
history block, and leaves the spine as operands for the lanes, whose results leave
at the north edge.

Top
---

The top is a 2:1 rectangle with the slices in two rows of four, slices 0 to 3 in
the south row and 4 to 7 in the north row, all in the same orientation. With a
slice of side S, the vertical channels and the west and east strips are 12 um wide
and the horizontal channel and the south and north strips 10 um, so the die is
``(4S + 60) x (2S + 30)``, exactly 2:1. For S = 170 that is 740 x 370 um, and for
the range of the first netlist 720 x 360 to 748 x 374 um.

The channels and strips add up to ``240*S + 1800`` um2, 42,600 um2 at S = 170. At
the slice's 0.10 to 0.14 um2 a cell, the top's 14,000 cells take 1,350 to 1,970
um2, about 5% of it, so the 12 um limit on channels is set by routing and by the
register rows, not by area.

- South strip: register port, input registers, sequencer, register block,
  coefficient loader, reset synchronizers, and the fan-out registers for the south
  row.
- Middle channel: fan-out registers for the north row and gather registers for
  the south row.
- North strip: gather for the north row and the output register.
- Pins: ``bf_*``, ``reg_*`` and the clock and reset pins on the south edge, with
  ``clk`` at its middle. ``env_*`` and ``scan_*`` on the north edge. ``cap_in`` on
  the west edge and ``cap_out`` on the east edge, both at the height of the middle
  channel.

Every slice takes its inputs on its south edge and drives its outputs on its north
edge, so the south row reads from the south strip and writes into the middle
channel, and the north row reads from the middle channel and writes into the north
strip.

Capture bus
-----------

The capture bus is routed on M6 and M7 over the slices, which stop at M5. Its 136
bits take 8.7 um of M6 at the 64 nm pitch, so it runs along the middle channel and
over the edges of the slice rows beside it, and leaves the channel's own tracks to
the fan-out and gather. Stage 1 sits in the channel between slice columns 0 and 1
and stage 2 between columns 2 and 3. A stage of 136 scan flops of 1.35 x 0.27 um
is 50 um2, which takes about 8 um of the length of a 12 um channel at half
density.

.. list-table::
   :header-rows: 1

   * - segment
     - length at S = 170
     - budget
   * - ``cap_in`` pin to stage 1
     - 12 + 170 + 6 = 188 um
     - 1000 - 550 - 30 = 420 ps
   * - stage 1 to stage 2
     - 2 x 170 + 2 x 12 = 364 um
     - 1000 - 30 = 970 ps
   * - stage 2 to ``cap_out`` pin
     - 188 um
     - 420 ps

The outer segments cross one slice, with room for a repeater only in the edge
strip. The middle segment crosses two slices and can take a repeater in the
channel between columns 1 and 2.

Power grid
==========

Slices have M1 and M2 rails and M4 and M5 straps, with their supply pins on M5.
The M5 straps also feed the SRAMs, whose supply pins are M4 stripes across the
macro. The top's grid covers the whole die, slices included: M6 pairs (0.544 um,
24 to a slice row) and M7 straps every 2.08 um, then M8 pairs and M9 straps
above. It reaches the slices' M5 pins and its own channel rows through stacked
vias, and the top's signals on M6 and M7 run between its straps.

The static drop limit of 3% per rail is split as 1% inside a slice and 2% in the
top, because the two add. At the typical 0.7 V that is 7 mV and 14 mV. The macros
count 4 mW per ``fakeram7_64x256`` and 2 mW per ``fakeram_256x128``, 24 mW per
slice and 192 mW for all eight. The top's drop analysis loads each slice's supply
pins with that slice's full measured power, cells and SRAMs together, as sign-off
does by default for a hardened block. Those powers come from the workload runs and
are recorded in ``runs/``.

The chip is taken to feed each rail from a bump every 50 um in both directions,
about a hundred per rail on a 740 x 370 um die, and the analysis feeds
each rail at points on the M9 straps under each 16 um bump pad, not at one point a
bump.

Clock trees
===========

Each slice builds its own tree from its ``clk`` pin on the south edge. A trunk
runs to the core centre, and an H of nodes reaches the centre of each region of a
4 x 4 grid. Each region node drives one tap for the region's ungated registers,
the clock gates whose registers lie there (each at the centre of its registers),
and one tap for each SRAM clock pin. The tree builder buffers only below the
taps, and a pad chain ahead of each tap brings every register to the same
arrival at SS and FF. The SRAMs are clocked 60 ps early at SS (40 ps at FF),
because their inputs need 50 ps of hold and their setup has more than 100 ps to
spare. The plan and its figures are in ``runs/slice_clock_design.rst``.

The top builds a balanced tree from ``clk`` at the middle of the south edge to the
eight slice pins and its own flops. The slices are identical, so all eight pins
get the same arrival, and the top's own registers get that arrival plus the
slice's insertion delay, so that the registers on both sides of a slice boundary
see the same edge. The insertion delay is the mean arrival at the slice's
registers, which each of its timing views writes beside the Liberty file, since
the model's clock tree paths also span the SRAMs that are clocked early. The insertion delay is recorded in
``runs/``. The top's run sees only the slices' timing models, so a project script
times the flat design, both netlists with their parasitics.

``reg_clk`` has a small tree in the south strip.

Sizing
======

``LANES`` (8 to 12) sets the filter length and moves the size most, since each
lane holds a multiplier and a 40-bit accumulator. It is set once after the first
synthesis, to bring the slice nearest 27,000 cells. The first synthesis of the
full slice gave these counts (standard cells, before scan, clock tree and repair;
the run is recorded in ``runs/sizing.rst``):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - taps per filter
     - slice cells
     - from 27,000
   * - 8
     - 96
     - 25,194
     - -1,806
   * - 10
     - 120
     - 28,749
     - +1,749

``LANES`` stays at 10. A lane costs about 1,780 cells, so no setting comes
closer than 1,749, and the slice is neither padded nor cut to close the gap. The
coefficient load does not depend on ``LANES``. The host always writes 12 fields a
row, and a slice drops fields at and above ``LANES``.

RTL freeze
==========

The slice's RTL is frozen at commit 0d79e96, which registered the slice's
``rst_n`` at its edge. The routed slice's sign-off run found nothing in the RTL to
change: bench, gate-level simulation, equivalence, structure, crossings, coverage
and mutants all passed there, and its misses lie in the layout. The top's RTL is
frozen at commit 85a168a, which lets the sequencer forward a beat accepted in the
cycle after ``CTRL.ENABLE`` is cleared (``runs/sequencer_enable.rst``), and the
top is laid out from that commit. An RTL change needs a reason from a report, a
review or a failing test, written in its commit message and in a record under
``runs/``.

Kit update
==========

After the frozen design signs off, the kit update bans SLVT flip-flops and
``XOR2xp5`` and ``XNOR2xp5`` in every Vt, and raises the M1 to M4 wire capacitance
by 12% in both the layer RC and the extraction rules. A script applies it to a
copy of the installed platform at build time, so the flow takes its platform
directory as a variable. ``doc/kit_update.rst`` lists the banned cells and the
changed tables. The ECO re-closes the routed slice once, which serves all
eight copies, then the routed top, against the same limits, and the changed
instances per level are recorded in ``runs/``.
