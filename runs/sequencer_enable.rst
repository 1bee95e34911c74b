==============================================
Top: a beat taken just after ENABLE is cleared
==============================================

The interface specification lets a beat be taken in the cycle after a write
of ``CTRL = 0`` takes effect (call that edge W), because ``bf_ready`` is a
register that follows ENABLE one cycle late, and asks that such a beat is
processed normally. The sequencer did not: in a cycle without a held beat it
went to ``HUNT`` whenever ENABLE read 0. In the cycle after W no beat is held
yet, so the state became ``HUNT`` at W + 1, the same edge at which the beat
taken there entered the input register. The next cycle that beat, with no
``bf_first``, met ``HUNT`` and was neither forwarded nor judged. Its sample
never came out, it took no credit and no error was flagged.

Commit 85a168a sends the sequencer to ``HUNT`` only in a cycle that neither
holds nor accepts a beat. The beat taken at W + 1 is then forwarded at W + 2
and the line is abandoned in the cycle after. The slice is unchanged.

The reference model dropped every beat while its ENABLE was 0. It gets a
register write at the write's acknowledge, several ``reg_clk`` edges after the
write takes effect, so around W it still read 1 and expected the sample: the
top bench had passed only because no test took a beat at W + 1. The model now
processes every beat that the handshake takes (commit 5ce6e1f), which also
covers beats taken after a write of 1 takes effect but before its
acknowledge.

Test
====

``test_disable_sweep`` in the top bench's ``framing`` run (commit f38c752)
sends a 64-beat pulse-A line and a full-rate pulse-B line six times, with
the write of ``CTRL = 0`` placed so that pulse-B beat 15 is offered at W - 2
to W + 3. W is found from the ports: a calibration write with no beat on
offer gives the edge at which ``bf_ready`` falls. Each point checks which
beats are taken, that ``bf_ready`` is never high after W + 1, that every taken
sample comes out as four beats equal to the model's within 50 cycles and
nothing else comes out, and that ``FRAME_ERROR`` stays clear.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``signoff run --only lock,design,bench``
     - sequencer of 85a168a's parent, in a scratch copy
     - bench FAIL, 15 of 16 items: ``next beat at W+1: 4 env beats of taken
       samples never came out`` (W + 3 and W + 2 had passed)
   * - the same
     - 85a168a
     - bench PASS, 16 of 16 items, all 12 runs; 640 MS/s, latency 46 cycles
   * - ``signoff run --only mutants``
     - 85a168a with the new bench
     - PASS, top 28 of 30 and 20 of 20, the same two survivors
   * - ``signoff run --only lock,design,bench,coverage``
     - 85a168a with the new bench
     - coverage PASS, 3 of 3 items
   * - ``make unit-assertions``
     - 85a168a with the new bench
     - PASS, 21 runs

The old model with the old RTL and the new bench fails the same way, so the
test does not depend on the model's change.

Layout
======

The top is laid out again from 85a168a by the make files, from synthesis
through its ECO stages, and then through the kit-update ECO. The status of
those runs is in the README.
