======================
Mealybug-PCU interface
======================

``pcu_top`` takes beamformed RF on a 128-bit valid/ready input at the south edge,
delivers compressed harmonic and fundamental samples on a 64-bit valid/ready
output at the north edge, passes the raw-channel capture bus from the west edge to
the east edge, and is set up through a request/acknowledge register port on its own
clock. Inside, eight ``pcu_slice`` blocks each take one line. Everything on
``clk`` is sampled and driven at the rising edge. The data formats and the framing
rules behind the ports are given in ``doc/plan.rst``, and the reference model in
``tb/model/pcu_model_pkg.sv`` computes the expected data.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 40 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low, at least 40 ns
   * - ``bf_data``
     - in
     - 128
     - ``clk``
     - one sample of every line, line ``i`` in ``[16*i +: 16]``
   * - ``bf_first``
     - in
     - 1
     - ``clk``
     - the beat is the first of a line
   * - ``bf_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``bf_ready``
     - out
     - 1
     - ``clk``
     - the top takes a beat, from a register
   * - ``env_data``
     - out
     - 64
     - ``clk``
     - results of two lines, see below
   * - ``env_pair``
     - out
     - 2
     - ``clk``
     - pair ``p`` of lines (``2p``, ``2p+1``) in the beat
   * - ``env_first``
     - out
     - 1
     - ``clk``
     - the beat belongs to sample 0 of a pulse-B line
   * - ``env_last``
     - out
     - 1
     - ``clk``
     - the beat belongs to sample ``L - 1``
   * - ``env_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered, from a register
   * - ``env_ready``
     - in
     - 1
     - ``clk``
     - the envelope detector takes the beat
   * - ``cap_in``
     - in
     - 136
     - ``clk``
     - capture bus from the front-end interface
   * - ``cap_out``
     - out
     - 136
     - ``clk``
     - ``cap_in`` two cycles later
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits ``[1:0]`` ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, from a register
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, test enable of every clock gate, 0 in normal operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in normal operation
   * - ``scan_in``
     - in
     - 68
     - ``clk``, bit 67 ``reg_clk``
     - scan chain inputs, chain ``8*i + k`` is slice ``i`` chain ``k``
   * - ``scan_out``
     - out
     - 68
     - ``clk``, bit 67 ``reg_clk``
     - scan chain outputs, tied low in the RTL until the chains are stitched

The port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``bf_*``
     - 450 ps
     - 500 ps (``bf_ready``)
   * - ``env_*``
     - 500 ps (``env_ready``)
     - 500 ps
   * - ``cap_*``
     - 550 ps
     - 550 ps
   * - ``reg_*`` on ``reg_clk``
     - 4.0 ns
     - 4.0 ns

Beamformer input
================

A beat is accepted at a rising edge of ``clk`` where ``bf_valid`` and ``bf_ready``
are both high. ``bf_data`` and ``bf_first`` are sampled only then, so the source
may change them or drop ``bf_valid`` at any time without effect.

``bf_ready`` comes from a register and does not depend on ``bf_valid`` in the same
cycle. It is high only when ``CTRL.ENABLE`` is set, the core reset and the slices'
reset pipeline have ended, at least 25 cycles have passed since the last
acceptance, and fewer than four credits are in use. ``bf_ready`` follows ENABLE,
the resets and the credit count one cycle late: it rises in the cycle after the
last of them comes to hold and falls in the cycle after one of them fails. After
an acceptance at edge
``t`` it is low at edges ``t + 1`` to ``t + 24``, and high at ``t + 25`` when the other
conditions hold, so a source that always has data runs at exactly 40 MS/s. A
credit is taken by every accepted beat that is forwarded as pulse B and returned
when the gather takes that sample from the slices. An acceptance and a return in
the same cycle leave the count unchanged. Without backpressure at most two credits
are ever in use. With ``env_ready`` low, at most six accepted samples are not yet
wholly delivered: four that hold credits, one in the gather's slots and the last
beat of the one before in the output register.

The sequencer frames lines by ``bf_first`` and takes them as pulse A and pulse B
in turn. What a testbench sees, for ``LINE_LENGTH = 64``:

- After reset or after ``ENABLE`` is set, beats are accepted and dropped until one
  with ``bf_first``, which starts a pulse-A line. No error is flagged.
- A good pair is 64 beats of pulse A, then 64 of pulse B, each starting with
  ``bf_first``. The pulse-B line gives 64 output samples.
- A pulse-A line of 60 beats (the next ``bf_first`` comes early) sets
  ``FRAME_ERROR``. The line that the early ``bf_first`` starts is accepted and
  discarded whole, whatever its length and without a judgement, and the line after
  it is pulse A.
- A pulse-A line of 70 beats sets ``FRAME_ERROR`` at its beat with index 64. Beats
  64 to 69 are dropped, the next line is discarded, and the one after is pulse A.
- A pulse-B line of 60 beats gives 60 output samples with ``env_first`` on the
  first and no ``env_last``. ``FRAME_ERROR`` is set at the next ``bf_first``, which
  starts a pulse-A line.
- A pulse-B line of 70 beats gives a complete line of 64 samples with
  ``env_last`` on the 64th. Beats 64 to 69 are dropped, ``FRAME_ERROR`` is set, and
  the next line is pulse A.

Dropped and discarded beats take no credit. Pulse-A beats give no output.

Envelope output
===============

Every output sample of the eight lines goes out as four beats in the order
``p = 0, 1, 2, 3``, and samples go out in index order.

.. list-table::
   :header-rows: 1

   * - bits of ``env_data``
     - content
   * - ``[63:48]``
     - line ``2p + 1``, harmonic
   * - ``[47:32]``
     - line ``2p + 1``, fundamental
   * - ``[31:16]``
     - line ``2p``, harmonic
   * - ``[15:0]``
     - line ``2p``, fundamental

``env_pair`` carries ``p``. ``env_first`` is set on all four beats of sample 0 of a
pulse-B line and ``env_last`` on all four beats of sample ``L - 1``. A beat is taken
at an edge where ``env_valid`` and ``env_ready`` are both high. While ``env_valid``
is high and ``env_ready`` low, ``env_valid``, ``env_data``, ``env_pair``,
``env_first`` and ``env_last`` hold. ``env_valid`` may be low between beats.

With ``env_ready`` high, the pair-3 beat of a sample is taken at most 50 cycles
after the edge at which its input beat was accepted. Backpressure on ``env_ready``
stalls the output and, through the credits, the input, and loses nothing.

Capture bus
===========

``cap_out`` is ``cap_in`` delayed by exactly two ``clk`` cycles, in every cycle.
The two stages have no reset and no enable, so the bus keeps running through
either reset, and ``cap_out`` is unknown for the first two cycles after the clock
starts in a four-state simulation.

Register port
=============

The port is a four-phase handshake on ``reg_clk``. The host drives ``reg_addr``,
``reg_write`` and ``reg_wdata``, raises ``reg_req``, and holds all four until
``reg_ack`` is high. It then lowers ``reg_req`` and waits for ``reg_ack`` to fall
before the next request. The host must register ``reg_ack`` at every ``reg_clk``
edge, because a core reset can cut its high phase to a single cycle. ``reg_rdata``
is valid while ``reg_ack`` is high and carries no meaning after a write.

Inside, the ``reg_*`` inputs are registered in ``reg_clk`` flops. The request
presented to the ``clk`` side is the registered ``reg_req`` while an acknowledged
flag is clear. The flag is set once ``reg_ack`` has risen and cleared when the
registered ``reg_req`` is low, so a request is never performed twice and a late
acknowledge never completes a new request. The ``clk`` side performs the access in
one cycle at the rising edge of the synchronized request, when it sees neither
reset, and holds its ack level high until the synchronized request falls. A write
takes effect in the ``clk`` cycle of the access.

A write at the nominal timing, with both resets inactive:

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` edge
     - ``reg_clk`` side
     - ``clk`` side
   * - before E0
     - the host raises ``reg_req`` with its fields
     -
   * - E0
     - request and fields registered, request presented
     - the request enters the two-flop synchronizer
   * - E0 + 2 to 4 ns
     -
     - synchronized request seen, register written at the next edge, ack level
       raised
   * - E1
     - first ack synchronizer flop takes the ack level
     -
   * - E2
     - second ack synchronizer flop
     -
   * - E3
     - ``reg_rdata`` loaded
     -
   * - E4
     - ``reg_ack`` rises, the host lowers ``reg_req`` within 4 ns
     -
   * - E5
     - ``reg_req`` registered low, flag set, request no longer presented
     - synchronized request falls, ack level dropped
   * - E6
     - ``reg_ack`` falls, flag cleared
     -
   * - E7
     - the earliest edge that can register the next request
     -

The ``clk`` side performs the access at a ``clk`` edge 3 to 5 ns after E0, where a
write takes effect and a read takes its data. An access therefore takes at least
seven ``reg_clk`` cycles (70 ns). A read runs
the same way, with the read data taken at the access and held for ``reg_rdata``.
The edge numbers are those of the nominal design, and a testbench checks the
order and these bounds: ``reg_ack`` rises at most eight ``reg_clk`` edges after the
edge that registers the request, outside resets, and falls at most three edges
after the edge that registers ``reg_req`` low. ``reg_ack`` is held low while the
``reg_clk`` side sees the core in reset. Every request is acknowledged exactly
once, unless a register port reset cuts it off.

Registers
=========

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` are ignored.
Unused bits read 0 and ignore writes. Unmapped addresses read 0, ignore writes and
are acknowledged like any other. The registers live in the ``clk`` domain, so a
register port reset leaves them as they are, and a core reset sets them to their
reset values.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x00000000``
     - ``[0]`` ENABLE
   * - ``0x04``
     - ``STATUS``
     - RW1C
     - ``0x00000000``
     - ``[0]`` FRAME_ERROR, ``[15:8]`` SCALE_SAT
   * - ``0x08``
     - ``LINE_LENGTH``
     - RW
     - ``0x00002000`` (8,192)
     - ``[13:0]`` L
   * - ``0x0C``
     - ``ZONE_LOG2``
     - RW
     - ``0x0000000A`` (10)
     - ``[3:0]`` g
   * - ``0x10``
     - ``ZONE_SET``
     - RW
     - ``0x0000FA50``
     - ``[15:0]`` set of zone ``z`` in ``[2z+1:2z]``
   * - ``0x14``
     - ``SHIFT``
     - RW
     - ``0x00000F0F``
     - ``[4:0]`` fundamental, ``[12:8]`` harmonic
   * - ``0x18``
     - ``COEF_ADDR``
     - RW
     - ``0x00000000``
     - ``[2:0]`` word, ``[6:3]`` row, ``[8:7]`` set, ``[9]`` stream
   * - ``0x1C``
     - ``COEF_DATA``
     - WO
     - none
     - ``[15:0]`` field ``2*word``, ``[31:16]`` field ``2*word + 1``

``CTRL.ENABLE``
   While it is 0, ``bf_ready`` is low, from the second cycle after the write that
   clears it. Setting it makes the sequencer wait for a
   beat with ``bf_first``, which starts a pulse-A line. Writing 1 while it is 1
   changes nothing. The block cannot tell pulse A from pulse B, so ENABLE must be
   set while the beamformer sends a pulse-B line or waits before a pulse-A line.

``STATUS``
   ``FRAME_ERROR`` is set by every bad line and ``SCALE_SAT[8 + i]`` by every
   clamped scale fit in slice ``i``. The bits are sticky. Writing 1 clears a bit,
   writing 0 leaves it. ``FRAME_ERROR`` is set one cycle after the acceptance of
   the beat that shows the bad line, and a ``SCALE_SAT`` bit at most 62 cycles
   after the acceptance of the zone's last beat (50, or 62 when the fit waits for
   the one before).

``LINE_LENGTH`` and ``ZONE_LOG2``
   A write is clamped to 64 to 8,192 and to 4 to 10, and the clamped value is read
   back. The clamp acts on the field, so writing ``0x10000`` to ``LINE_LENGTH``
   gives 64 and writing 15 to ``ZONE_LOG2`` gives 10.

``LINE_LENGTH``, ``ZONE_LOG2``, ``ZONE_SET``
   Latched at the first beat of every line taken as pulse A, and used for the whole
   pair.

``SHIFT``
   Output shift of each stream, latched by the slices at the first sample of every
   pulse-B line and used for the whole line.

``COEF_ADDR``
   Address of the next coefficient word. After every ``COEF_DATA`` write it steps:
   a word of 5 or more goes to 0 and the row steps, a row of 11 or more goes to 0
   and ``{stream, set}`` steps by one, wrapping from 7 to 0. Rows 12 to 15 hold no
   taps, so a row committed there changes no filter.

``COEF_DATA``
   A write sends the word to all slices at ``COEF_ADDR`` and then steps
   ``COEF_ADDR``. A read returns 0 and does not step it. Stream 0 is the
   fundamental filter and stream 1 the harmonic filter.

Coefficient loading
-------------------

Tap ``t`` of a filter is coefficient ``12*l + j``, held in row ``j = t % 12``, field
``l = t / 12``. Field ``l`` travels in word ``l / 2`` of the row, in bits
``[15:0]`` for even ``l`` and ``[31:16]`` for odd ``l``. A row is six words, and the
write of word 5 commits it. Words 6 and 7 are ignored by the slices. Fields at and
above ``LANES`` are dropped, so the host always writes 12 fields a row. The
coefficient memory is not reset.

For example, tap 29 of the fundamental filter in set 1 is row 5, field 2, so it
goes in ``COEF_DATA[15:0]`` with ``COEF_ADDR = 0x0A9`` (stream 0, set 1, row 5,
word 1), and ``COEF_DATA[31:16]`` of that write carries tap 41. Writing
``COEF_ADDR = 0`` and then 576 words loads all four sets of both streams, rows in
order and words in order, and leaves ``COEF_ADDR`` at 0 again. That takes at least
40 us.

To change the coefficients of a zone without a mixed line, load a set that no zone
uses and then point ``ZONE_SET`` at it. A pair keeps the sets that ``ZONE_SET``
named at its first beat, so a set that the register no longer names stays in use
until that pair ends.

Slice ports
===========

Every slice port is on ``clk``. The top registers each slice input and output at
the slice boundary, so the slice budgets follow from the flow.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_sample``
     - in
     - 16
     - south
     - sample of this slice's line
   * - ``in_phase``
     - in
     - 1
     - south
     - 0 for pulse A, 1 for pulse B
   * - ``in_index``
     - in
     - 13
     - south
     - sample index in the line
   * - ``in_zone``
     - in
     - 3
     - south
     - zone of the sample
   * - ``in_zone_end``
     - in
     - 1
     - south
     - last sample of its zone
   * - ``in_set``
     - in
     - 2
     - south
     - coefficient set for this sample
   * - ``in_first``
     - in
     - 1
     - south
     - index 0
   * - ``in_last``
     - in
     - 1
     - south
     - index ``L - 1``
   * - ``in_valid``
     - in
     - 1
     - south
     - one-cycle strobe, at most once every 25 cycles
   * - ``coef_valid``
     - in
     - 1
     - south
     - one-cycle strobe per coefficient word
   * - ``coef_stream``
     - in
     - 1
     - south
     - 0 fundamental, 1 harmonic
   * - ``coef_set``
     - in
     - 2
     - south
     - set
   * - ``coef_row``
     - in
     - 4
     - south
     - row ``j`` (0 to 11)
   * - ``coef_word``
     - in
     - 3
     - south
     - word 0 to 5 of the row
   * - ``coef_data``
     - in
     - 32
     - south
     - ``[15:0]`` field ``2*word``, ``[31:16]`` field ``2*word + 1``
   * - ``cfg_shift_fund``
     - in
     - 5
     - south
     - output shift, fundamental
   * - ``cfg_shift_harm``
     - in
     - 5
     - south
     - output shift, harmonic
   * - ``out_data``
     - out
     - 32
     - north
     - ``{harmonic, fundamental}``
   * - ``out_first``
     - out
     - 1
     - north
     - sample 0 of the pulse-B line
   * - ``out_last``
     - out
     - 1
     - north
     - sample ``L - 1``
   * - ``out_valid``
     - out
     - 1
     - north
     - an output is offered, from a register
   * - ``out_ready``
     - in
     - 1
     - north
     - the top takes it
   * - ``out_scale_sat``
     - out
     - 1
     - north
     - one-cycle pulse when a scale fit was clamped
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs, tied low in the RTL

Input beat
----------

The top registers an accepted beat at the south edge and again near the slice row,
so ``in_valid`` reaches all eight slices in the same cycle, two cycles after
acceptance, and the slice registers it once more. All ``in_*`` fields are valid
with ``in_valid``. The top forwards only beats with an index below ``L``, so
``in_index`` never exceeds 8,191. On pulse A the slice stores the sample. On pulse
B it produces one output, and a pulse-B line always starts with ``in_first`` and
ends with ``in_last`` unless it is cut short. A slice has no ready, so its source
must keep at most four pulse-B samples outstanding (given and not yet taken on
``out_*``), or an output is lost.

Coefficient bus
---------------

Every ``COEF_DATA`` write gives one ``coef_valid`` strobe, broadcast to all slices
in the same cycle, with the fields of ``COEF_ADDR`` before its step. Strobes are at
least 60 cycles apart from the top, and a slice needs them at least 25 apart. Word
0 to 5 goes into a staging row, and word 5 also commits the whole row to the macro
of ``coef_stream`` at row ``{coef_set, coef_row}``, in the next cycle where that
macro is not read (at most 12 cycles later). Words 6 and 7 are ignored.

Settings
--------

``cfg_shift_fund`` and ``cfg_shift_harm`` follow ``SHIFT``. A slice takes them in the
cycle in which it registers a beat with ``in_valid``, ``in_first`` and ``in_phase``,
and uses them for that line.

Output
------

``out_*`` is a valid/ready interface from a four-entry FIFO, and ``out_valid`` comes
from a register. An entry is taken at an edge where ``out_valid`` and
``out_ready`` are both high, and while ``out_valid`` is high and ``out_ready`` low
the outputs hold. The slices run in lockstep, so their ``out_valid`` rise
together, and the top takes one entry from all eight at once. The slice's share
of the latency, from its input register to ``out_valid``, is budgeted at 38
cycles.

``out_scale_sat`` pulses for one cycle for every clamped fit, and the top ORs it
into ``STATUS.SCALE_SAT[8 + i]``.

Reset
-----

The slice registers ``rst_n`` once at its edge and resets its logic from that
register, so that the reset has a whole cycle to spread over the slice. Every
reset action therefore comes one edge later than ``rst_n``. From the second edge
after ``rst_n`` falls, the slice ignores ``in_valid`` and ``coef_valid`` and keeps
``out_valid`` low. It needs ``rst_n`` low for at least three cycles, one for its
reset register, one for the registers behind it and one for the clock gate's
latch, and the top holds it low for at least 38. A beat with ``in_valid`` is taken
from the second edge after ``rst_n`` rises. The top raises ``bf_ready`` one cycle
after the slices' ``rst_n`` at the earliest, and a beat then needs two more
register stages to reach the slice, so the top never offers a beat too early.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coefficient row committed to a set in use
     - Each output sample sees each row either old or new as a whole. The switch
       happens at a sample boundary within one sample period of the commit, and
       the order is otherwise free. Rows of a set switch one at a time, so a line
       can see rows of both loads.
   * - coefficient commit and coefficient reads
     - The commit waits for a cycle in which the macro is not read, at most 12.
   * - ``COEF_DATA`` write while a commit is pending
     - Cannot occur, because strobes come at least 60 cycles apart and a commit
       waits at most 12.
   * - write to ``LINE_LENGTH``, ``ZONE_LOG2`` or ``ZONE_SET`` during a line
     - Takes effect at the next line taken as pulse A. A write within 8 ``clk``
       cycles of the acceptance of that line's first beat may apply to this pair or
       the next, and the order is free.
   * - write to ``SHIFT`` during a line
     - Takes effect at the next pulse-B line. A write within 8 ``clk`` cycles of
       the cycle in which the slices register that line's first sample may apply
       to this line or the next, and the order is free.
   * - write of 1 to a ``STATUS`` bit in the cycle of its event
     - The bit stays set.
   * - read of ``STATUS`` in the cycle of an event
     - Returns the bit before or after the event, and the order is free. The
       event is never lost.
   * - ``CTRL.ENABLE`` cleared during a line
     - ``bf_ready`` falls within two cycles of the write, and a beat taken before
       that is processed normally. Samples already taken are output. The open line
       is abandoned without a judgement and its open zone is not fitted. The scale
       table and coefficients are kept. After the next enable the sequencer waits
       for ``bf_first``.
   * - ``bf_first`` in the middle of a line
     - Ends the current line, which is short and judged as listed under the
       beamformer input, and starts the next. In a discarded line it ends the
       discard and starts a pulse-A line.
   * - beat accepted and sample gathered in the same cycle
     - The credit count is unchanged.
   * - two zone ends one sample apart
     - Both zones are fitted.
   * - write or read at an unmapped address
     - Acknowledged. A read returns 0 and a write changes nothing.
   * - ``COEF_DATA`` write with word 6 or 7 in ``COEF_ADDR``
     - Sent and ignored by the slices. ``COEF_ADDR`` steps as from word 5.
   * - core reset before the ``clk`` side has performed a pending access
     - The access waits for the core reset to end, is performed on the reset
       register values, and is acknowledged.
   * - core reset after the access was performed, before ``reg_ack`` rose
     - Either ``reg_ack`` rises in the two ``reg_clk`` cycles before the ``reg_clk``
       side sees the reset, with that access's read data, and the access is not
       repeated, or ``reg_ack`` stays low and the access is performed again after
       the reset and then acknowledged. There is exactly one acknowledge, never
       with data that a reset produced.
   * - core reset after ``reg_ack`` rose, host still holding ``reg_req``
     - ``reg_ack`` falls once the ``reg_clk`` side sees the reset. The access is
       not repeated and no further acknowledge comes until the host lowers
       ``reg_req`` and makes a new request.
   * - core reset during a coefficient load
     - ``COEF_ADDR`` returns to 0 and the staging row is lost, while committed
       rows are kept. The host restarts the load.
   * - register port reset during an access
     - ``reg_ack`` and ``reg_rdata`` go to 0 and the request is forgotten. An access
       that the ``clk`` side had started stays performed, and one it had not
       started is not performed. It is not acknowledged. A ``reg_req`` still high
       when the reset ends is a new request.
   * - register port reset during traffic
     - The data path, registers and ``bf_ready`` are not affected.
   * - request in the first ``reg_clk`` cycle after ``rst_n`` rises
     - Performed once the ``clk`` side is out of reset, and acknowledged once the
       ``reg_clk`` side no longer sees the core reset. The registers read their
       reset values.
   * - request in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - Registered at the first edge after the ``reg_clk`` side leaves reset, two to
       three edges after the pin, and then handled normally.
   * - beat offered in the first ``clk`` cycle after ``rst_n`` rises
     - Not accepted. ``bf_ready`` stays low until ``CTRL.ENABLE`` is written.
   * - both resets together
     - Everything above is reset. The resets may end in either order, and the
       first access after the later one is handled normally.
