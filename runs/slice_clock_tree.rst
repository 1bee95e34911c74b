==================
Slice: clock tree
==================

The slice's tree is built by the flow's tree builder from ``clk`` on the south
edge, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). The
tree builder treats the 35 clock gates as macros and builds them a tree of
their own beside the register tree (1,774 sinks), and it would have put the
eight SRAM clock pins on that macro tree too. ``flow/common/pre_cts.tcl`` takes
the SRAM clock pins off the clock net before the tree is built, and
``flow/common/sram_clock.tcl`` connects each to the nearest leaf of the
register tree afterwards, so that the SRAMs are clocked with the registers
that drive and read them. The first attempt chose the nearest leaf of any
kind, and the line-store macros landed on leaves of the clock gates' tree,
which run ahead of the registers' by a gate delay, so only leaves that clock
registers now count:

.. code-block:: text

   sram_clock: u_filter.u_history.u_harm.u_macro on clknet_leaf_43_clk_regs, 4.77 um from its leaf
   sram_clock: u_line_store.g_pair\[0\].u_pair.g_macro\[0\].u_sram.u_macro on clknet_leaf_29_clk_regs, 52.208 um from its leaf

The line-store macros are 32 to 52 um from their leaf, measured to the clock
pin at the top of the macro's pin edge.

Global routing after the first tree found 865 hold misses, the worst -78 ps,
and the flow's hold repair at global route managed 12 buffers a pass. The
worst path showed why:

.. code-block:: text

     16   39.6   10.2   21.7  289.5 ^ clkbuf_4_6_0_u_filter.gen_lane[5].u_lane.lane_clk/Y (BUFx24_ASAP7_75t_L)
                300.1   99.5  388.9 ^ u_filter.gen_lane[5].u_lane.digits_l[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

That leaf buffer stood at x = 82 um in the SRAM block's spine, and its 16
registers at x = 38 to 42 um, on the far side of the harmonic macros, so the
leaf net went round the block with 300 ps of slew at FF. The run was stopped,
and ``flow/common/clock_leaves.tcl`` now moves every leaf buffer that is more
than 10 um from the centre of its sinks to that centre before legalization, and
before the SRAMs are attached. It moved 48 leaves. The top runs the same step.

.. list-table::
   :header-rows: 1

   * - figure, at global route
     - leaves as built
     - leaves moved to their sinks
   * - hold misses before repair
     - 865, worst -78.2 ps, TNS -2,918 ps
     - 792, worst -50.1 ps, TNS -1,750 ps
   * - after repair
     - stopped after 10 passes at -66.4 ps
     - +1.6 ps (+0.4% area, 10 minutes)
   * - setup WNS after repair (5 ps margin)
     - -
     - +7.3 ps

The tree step itself repaired hold with placement parasitics, which took
6,517 buffers (+2.9% area), most of them on the SRAMs' data and address pins,
which need 50 ps of hold at every corner. The run was ``make slice-cts`` and
``slice-grt`` with eight threads.
