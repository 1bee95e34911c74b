=====================================
Slice: reset registered at its edge
=====================================

After the line store was lowered, the slice's worst placed path still started
at its ``rst_n`` input, which the top drives 600 ps into the cycle by the port
budget. The reset then reached the scale table through five gates and a
fan-out buffer with 4.9 ps to spare:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_scale_table.scale[5][5]$_SDFFCE_PN0P_
        600.0  600.0 v input external delay
    ...
                             928.2   data arrival time
                             933.1   data required time
                               4.9   slack (MET)

Every register of the slice reads the reset, so this net has the largest
fan-out of the slice, and the margin would not have survived the clock tree and
routing. One flop was added at the slice's edge (``rst_q_n`` in ``pcu_slice``),
and all logic is reset from it. The slice now enters and leaves reset one edge
after its ``rst_n``. The top raises ``bf_ready`` one cycle after the slices'
reset input at the earliest, and a beat passes two more registers before it
reaches a slice, so the top needed no change. The slice testbench and the
slice's interface (Reset in the interface document) now expect every reset
action one edge later.

Both levels' benches, coverage and mutants passed on the change, with the same
figures (80 and 640 MS/s, 46 cycles of latency at the top). The slice was then
synthesized and placed again from a clean flow with four and eight threads
(``make slice-place``, ``slice-timing``, ``slice-congestion``).

.. list-table::
   :header-rows: 1

   * - figure
     - reset from the pin
     - reset from ``rst_q_n``
   * - WNS / TNS at SS, func, ideal clock
     - +4.9 / 0 ps
     - +76.2 / 0 ps
   * - WNS at FF
     - +120.8 ps
     - +194.8 ps
   * - hold at FF before the tree
     - -3.2 ps
     - -2.9 ps
   * - cells after placement (no taps)
     - 29,335
     - 29,308
   * - SLVT share
     - 12.6%
     - 7.0%
   * - global-route overflow after placement (10 iterations)
     - 599
     - 715

The worst path now runs from ``out_ready`` to the output FIFO's read pointer,
also a port path. The overflow moved little, and its cause is the subject of the
routing record.
