===========================
Top: a scripted clock trunk
===========================

The top's registers live only in its strips and channels: the fan-out,
gather and sequencer rows along the south strip, the middle channel and the
north strip, and the capture stages along the west and east edges. The tree
builder's H-tree assumes sinks spread over the die. On the top it ended its
fourth level with branch buffers that drove leaves 100 to 190 um away along
the strips, and ``repair_clock_nets`` then put wire buffers on those nets with
250 to 360 ps of slew:

.. code-block:: text

                55.5   15.5 1807.4 ^ clkbuf_3_4_0_clk_regs/A (BUFx24_ASAP7_75t_L)
     5   33.2   18.7   34.4 1890.5 ^ clkbuf_4_8_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
               251.6   75.9 1966.3 ^ wire9472/A (BUFx16f_ASAP7_75t_SL)
     5   31.7   29.3   34.0 2000.3 ^ wire9472/Y (BUFx16f_ASAP7_75t_SL)
               363.1  108.7 2109.1 ^ clkbuf_leaf_88_clk_regs/A (BUFx24_ASAP7_75t_L)

The top's own registers were spread over 400 ps at SS in that run (1.0 to 1.4
ns behind ``clk``), the register file's gated branch sat 400 ps ahead of the
rest, and hold repair put in 2,646 buffers. Tighter sink clusters (20 um, ten
sinks), buffers every 40 or 60 um, ``-balance_levels`` and
``-sink_clustering_levels 3`` each left the same spread; the 40 um run stopped
in hold repair with ``ODB-1200``.

Trunk
=====

``flow/pcu_top/clock_tree.tcl`` builds the trunk before the tree builder runs:

* a root buffer at the ``clk`` pin and two spines of ``BUFx12f`` every 80 um
  along the south strip, up the central channel, and along the middle channel
  and the north strip;
* the registers of each strip cut along x into groups of at most 64 within 80
  um, 23 groups in all, each on a tap buffer of the register spine, and a 24th
  tap for the register file's clock gate alone;
* a delay chain of six stages with 125 um wires, folded in the central
  channel, ahead of the register spine, which stands for the slices' own
  insertion;
* one tap on the second spine beside each slice's ``clk`` pin, with no tree
  below it.

The tree builder then buffers only the tap nets, the gate's output and
``reg_clk`` (``-clk_nets``). After the tree, every tap is measured at SS and FF
(the mean of its registers, or the slice pin plus the middle of the slice's
insertion from its Liberty view) and gets a chain of pad buffers, 80 um apart
so that the chain has the spine's mix of cell and wire delay, which brings it
to a common target at both corners. A final trim tries one pad fewer or more
and seven sizes of the last pad.

Result
======

The trunk was first built on a copy of the placed top of the pin-spread run
(the slice views of commit 42cdf02's slice), in the ``func`` constraints with
placement parasitics and clock wires on M5, against the stock tree built the
same way:

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - stock, SS
     - trunk, SS
     - stock, FF
     - trunk, FF
   * - top registers, earliest to latest (ps)
     - 880 to 1,074
     - 846 to 892
     - 559 to 723
     - 547 to 600
   * - spread of the top registers (ps)
     - 195
     - 46
     - 164
     - 54
   * - port registers against their mean (ps)
     - -89 / +100
     - -23 / +21
     - -73 / +87
     - -28 / +26
   * - top mean against the slices' registers (ps)
     - +105
     - -0.7
     - +42
     - +9.7
   * - worst clock-pin slew (ps)
     - 105
     - 20
     - 102
     - 15
   * - worst setup / hold after repair, ``func`` (ps)
     - -220 / -3.2
     - -37.2 / +10.6
     - +138 / -57.6
     - +150 / +9.1
   * - hold buffers
     - 2,646
     - 1,334
     -
     -

The remaining setup miss is on the gather's ``env_*`` registers (-37 ps; -143
with the stock tree). The trimmed taps stand within -9 to +28 ps of their
target, the worst being the crowded centre of the south strip, where pads move
in legalization. The same placed top with the trunk then routed globally with
no overflow (37 g-cells with the stock tree), and it was stopped there,
because the routed slice of the next run placed its pins anew and the top had
to be built again on its views.

Not checked here: the trunk after detailed routing and extraction (its 125 um
delay wires assume M5), clock slew at TT and the ``shift`` mode. Those come
from the top's sign-off run.
