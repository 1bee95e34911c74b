===================================
Top: route and first whole sign-off
===================================

The top was built again from synthesis on the second slice's views (LEF and a
Liberty view per corner, each from its own session, out of the routed slice of
``slice_second_signoff.rst``), with the clock trunk of ``top_clock_trunk.rst``
and eight threads, through ``make top-final``. The slice had placed its pins
anew, up to 3.6 um from where the first slice had them, so a top routed on
the first views could not take the second slice's layout, and the trunk run on
the first views was stopped at global route for that reason.

Port buffers
============

After the tree, ``cap_out[58]`` missed setup by 1.7 ns at SS. Its driving
buffer, which timing-driven global placement had added on the port's net,
stood 570 um from the port at the south-west, and repair at placement then
strung five wire buffers after it:

.. code-block:: text

   cap_out[58] at 768.411,190.656
     wire876         BUFx24_ASAP7_75t_SL   201.7     5.1
     wire10194       BUFx16f_ASAP7_75t_SL  379.6    46.7
     wire10195       BUFx16f_ASAP7_75t_SL  459.4     9.2
     wire10197       BUFx16f_ASAP7_75t_SL  576.9   109.3
     place9012       BUFx12f_ASAP7_75t_SL  763.1   141.5
     u_capture_east/q[58]                   570.4   189.3

``flow/pcu_top/post_global_place.tcl`` now moves every buffer on a port's net
to its port after global placement and before repair (693 buffers here). The
same buffer then stood at the port, and the chain went.

Clock tree, route and finish
============================

The trunk built 24 register taps and 8 slice taps. After the trim, the taps
stood within -30 and +30 ps of their target at SS except ``clktap_5``, at +85
ps, whose pads the trim could not take off. Repair after the tree put in 1,837
hold buffers. Global routing ended with no overflow (37 g-cells with the stock
tree on the first views), and detailed routing converged in 60 minutes at
eight threads:

.. code-block:: text

   2952  498  278  11  3  3  0

The first sign-off run stopped in its netlist reader: every trunk buffer drives
a net of its own name, which Verilog and SPEF cannot tell apart, so the netlist
failed to read and 174 nets lost their parasitics. The finish stage now renames
such nets (``flow/pcu_top/net_names.tcl``, 180 nets), and the finish and GDS
steps were run again on the same routed database.

Sign-off
========

The first whole run ended in FAIL. Its ``crossings`` and ``structure``
checks failed only because the register port's crossings and the ignored
``reg_addr[1:0]`` were not yet listed; they are now in
``signoff/pcu_top.toml``, the coefficient word's crossing as scheme ``other``
with its reason, since ``coef_data`` samples the held write data every cycle
and is read only with ``coef_valid``. The misses below went into
``signoff/pending``, and a second whole run on the same layout
(``make signoff-top SIGNOFF_RECORD=--record``) ended in SIGNOFF OPEN: 23
checks passed, and ir, drc, slack, clocks, electrical and levels are open.
``levels`` stays open while the slice's own run is OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - fail
     - setup -243.6 ps at SS (``scan_in[1]`` into slice 0, 228 endpoints);
       cap_out -110 ps; hold -76 ps at FF (slice 0 ``out_valid`` into the
       south gather row, 218 endpoints); shift setup -3.26 ns from ``rst_n``
   * - electrical
     - fail
     - 358 pins over 320 ps of slew at SS, worst 2.84 ns on the reset
       synchronizers' bypass muxes behind the unbuffered ``scan_mode`` port
   * - clocks
     - fail
     - port registers 94.9 ps from their mean at SS (7 of 483, on
       ``clktap_5``)
   * - ir
     - fail
     - 28.0% on VDD and 27.5% on VSS, in one cell row (below)
   * - drc
     - fail
     - 1,308 M6 shapes over 640 nm tall and 151 short V7 enclosures, all in the
       grid's via stacks from the 0.12 um M5 stripes to the 1.6 um M8 straps
   * - crossings, structure, lvs, routing, grid, gatesim, power, equiv, rtl, bench, coverage, mutants, macros, placement, size, sdc, constrained, exceptions, corners, parasitics
     - pass
     -

The drop sits in the one cell row along the bottom of the middle channel (y =
187.65 um): 295 of 157,239 supply pins read under 0.6 V, all on that row.
The slices' macro grid keeps a 0.54 um halo above the lower slices, which
covers that row's rail, so its M2-to-M5 vias are left out and the rail is fed
only from the vertical channels, 189 um apart. The same kind of halo broke the
slice's grid in its first run.

Next work
=========

* Build the slices' macro grid at the top with no halo, as in the slice, and
  put M6 and M7 straps under the M8 straps so that no via stack leaves a tall
  landing shape.
* Buffer ``scan_mode`` at its port; the flow holds it at 0, so repair never
  reaches its net.
* Trim the trunk's taps again after legalization, and take ``clktap_5`` down.
* Repair hold with the views' real clock and an ECO stage on the routed top.
