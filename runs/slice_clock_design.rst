=========================
Slice: clock tree by plan
=========================

The second routed slice (flow c34520a) had 159 ps of skew and 397 ps of
insertion at SS on a 177 um block, and its three clock misses at sign-off had
one cause. The tree builder hung the input registers' leaves
(``clknet_leaf_0``, ``_1`` and ``_74``) on one 107 um level-3 net driven from
the core centre, so those port registers arrived 45 ps late (port register
skew 71.5 ps, input hold -15.8 ps at FF), and it put ``cfg_shift_harm_q[2]``
straight on that net (clock slew 156.8 ps at TT). The upper tree is now built
by ``flow/pcu_slice/clock_tree.tcl`` (with the balancing in
``flow/common/clock_balance.tcl``), and only the local trees are left to the
tree builder.

Plan
====

The plan follows the floorplan. ``clk`` enters at x = 21.4 um on the south
edge. A trunk of three BUFx12f buffers runs along the south edge below the
coefficient SRAMs and up the channel between the SRAM columns to the core
centre. From there an H of nodes reaches the centre of each quadrant and then
the centre of each of the 16 regions of a 4 x 4 grid (44.3 um square). Each
region node drives the region's taps, found by query from the sinks' places:

* one tap buffer for the region's ungated registers, at their centroid;
* every clock gate whose registers lie in the region, placed at the centroid
  of its registers;
* one tap buffer for each SRAM clock pin, beside the pin.

The tree builder then buffers only the tap nets and the gates' outputs
(``-clk_nets``), with sinks clustered within 20 um. After legalization every
tap gets a chain of pad buffers that brings the mean arrival of its registers
to the latest tap's, at SS and FF at once, and the last pad is sized for the
rest.

Synthesis gives one clock gate to each enable, and the ten lane gates share
one enable (``gen_lane[0].u_lane.u_gate.gate_enable``), as do two of the
correlator's. Their registers are spread over the die, since the lanes' flops
sit with their logic, so the gate of lane 3 stood at (133, 98) um with its
registers' centroid at (61, 49) um. Gates with one enable and one test enable
are interchangeable, so their registers are shared out among them by place
(k-means on the register locations), and each gate then stands at its group's
centre. The enable and test-enable nets are repaired for slew after the move.

SRAM clock
==========

The SRAMs' inputs need 50 ps of hold at every corner, so the stock tree put
most of its hold buffers on the SRAMs' data and address pins. The setup cost
was measured first, on the routed slice of flow c34520a at SS and FF with its
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
   * - setup into an SRAM input, SS
     - +111 ps (line store, ``wd_in[39]``)
   * - setup from an SRAM output, SS
     - +166 ps
   * - hold from an SRAM output, FF
     - +142 ps

The SRAM taps are therefore balanced to 60 ps before the registers at SS and
40 ps before at FF, which leaves setup into the SRAMs at 51 ps or more and hold
out of them at 100 ps or more.

Hold margin
===========

The hold margin was a blanket 25 ps. The flow's hold slack at global route
(``estimate_parasitics -global_routing`` on the routed slice of flow c34520a)
was compared with sign-off's extracted slack at FF, endpoint by endpoint, over
the 6,556 endpoints with less than 60 ps of hold at sign-off. The flow saw up
to 31.0 ps more slack than sign-off on 99% of them (mean -0.5 ps, 95th
percentile 12.7 ps, worst 106.8 ps, on the long level-3 clock net above).
Flat timing reads hold inside a block up to 6 ps worse than the block alone, so
the margin is now 37 ps. The flow's own extracted SPEF gave the same slack as
sign-off's at every endpoint. The global routes of that comparison were
regenerated, since the flow's own could not be read back.

Results at the tree step
========================

Measured on the tree step's database (placement parasitics, clock wires on M5,
both corners in one session) with the same script for both runs:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - stock tree (c34520a)
     - planned tree
   * - register clock arrival, mean
     - 368.7 ps
     - 382.2 ps
   * - spread over all 3,934 registers
     - 91.1 ps (332.7 to 423.8)
     - 23.4 ps (367.9 to 391.3)
   * - worst tap against the target, SS and FF
     - -
     - -11.4 ps and -6.7 ps
   * - hold misses before repair (37 ps margin)
     - -
     - 5,161, TNS -2,460 ps
   * - hold buffers after the tree step
     - 8,697 (25 ps margin)
     - 7,403 (37 ps margin)
   * - hold buffers on SRAM inputs
     - 1,269
     - 55

A trial of the planned tree without the SRAM offset (the same margin, not
routed) had 5,586 hold misses before repair with a TNS of -11,505 ps, and its
repair stopped at +13 ps with 255 buffers on SRAM inputs, so the offset took
the SRAMs' hold out of the repair. Most of the remaining hold buffers sit on
scan-shift paths from one flop's output to the next one's scan input, where
the clock-to-output time alone falls short of the 37 ps margin.

Global route had no overflow, with 188 buffers from design repair, setup at
+5.5 ps after repair (5 ps margin) and hold at +29.3 ps. The run was
``do-cts`` and ``do-5_1_grt`` of the flow at six threads.

Routed
======

Detailed route took 33 minutes at six threads and converged in five passes
(9,425 violations after the first, none after the fifth). The slice places
38,345 cells against 40,193 in the second route (``make slice-cell-kinds``):
745 clock tree cells (591), 8,203 hold buffers (10,100) and 1,801 from design
repair (1,903).

Sign-off's ``slack``, ``clocks`` and ``electrical`` on the routed slice
(``signoff run --only slack,clocks,electrical``) passed clock slew, signal slew
and hold (+14.4 ps at FF), and left one setup miss of -17.7 ps at SS
(``in_index_q[1]`` to ``partner_2[15]``) and port register skew of 54.7 ps at SS
(9 of 150 over 50 ps) and 50.5 ps at TT (2 of 150). The late port registers are
the scan-chain heads of lanes 4 and 9, at 453 ps against a mean of 398 ps.

The taps, read again on the extracted parasitics, had moved apart:

.. code-block:: text

   pcu_clock: routed, arrival against target, worst slow -84.5 ps, fast -75.3 ps
     clktap_r13                               pads  3  slow   370.3 (-84.5)  fast   236.0 (-74.2)
     clktap_r21                               pads  2  slow   448.1 ( -6.7)  fast   308.6 ( -1.7)
     u_filter.gen_lane\[4\].u_lane.u_gate.u_icg pads  1  slow   448.4 ( -6.4)  fast   301.0 ( -9.3)
     u_filter.gen_lane\[9\].u_lane.u_gate.u_icg pads  1  slow   449.7 ( -5.1)  fast   301.7 ( -8.5)

The four regions over the SRAM block (``r10``, ``r11``, ``r20`` and ``r21``)
and the gates whose registers lie there arrived 50 to 70 ps after the rest.
Their region nodes stand at the geometric centres of the regions, which lie on
the SRAMs, so legalization moved them to the macros' edges, and their nets go
round the macros. The placement estimate saw straight wires: the node
``clknode_r20`` took 45 ps with estimated and 95 ps with extracted parasitics,
and ``clknode_q10`` 70 and 93 ps.

ECO
===

The ECO is a stage of Vt swaps alone on the routed slice
(``flow/common/eco_swap.tcl``, ``make slice-eco``), timed on the flow's
extraction at SS and FF. First the slice's own step
(``flow/pcu_slice/clock_vt_trim.tcl``) keeps the 12 taps that arrive more than
25 ps after the median tap at SS, and swaps the pads, the tap and the tree
below every other register tap from LVT to RVT (39 taps, 353 cells), which
brings them about 20 to 35 ps later. The SRAM taps keep their planned offset.
Then the cells of the worst setup path at SS go to SLVT, one path at a time,
until setup holds with 4 ps to spare: 342 cells in 34 rounds. Vt flavours
share a footprint, so no wire moves. The stage checks that every net keeps its
wire and that no cell was added or removed, and writes a flow variant, which
the flow's finishing stages take to GDS.

.. code-block:: text

                                          before      after
   setup worst slack at slow (ps)          -17.7        6.0
   hold worst slack at fast (ps)            13.6        2.5
   cells swapped 695, nothing added, removed or routed again

The register taps at SS now lie within 51 ps of each other (399 to 450 ps,
79 ps before). Sign-off on the ECO's database (``--only
ir,clocks,slack,electrical``) passed all four: port registers within 31.2 ps
at SS, 36.7 ps at TT and 42.0 ps at FF, clock slew 31.4 ps at TT, setup
+7.8 ps at SS, hold +3.4 ps at FF, drop 0.86% on VDD and 0.88% on VSS.

Attempts
--------

Each attempt was judged by sign-off on its own flow variant.

.. list-table::
   :header-rows: 1

   * - variant
     - clock trim
     - result
   * - first
     - taps 25 ps late to SLVT (161 cells), with a rerouting ECO draft
     - setup +4.2 ps, but 181 nets open: the incremental global router, which
       the draft kept open for its estimates, dropped the detailed wires of
       every net on a swapped cell
   * - ``eco``, first build
     - the same, swaps only, nothing routed
     - 27 checks passed, drop 1.05% on VDD (limit 1%) at
       ``clkpad_clktap_sram_r21_1_1`` in the row between the fundamental SRAMs
   * - ``eco2``
     - the same without the SRAM taps
     - drop 1.03%
   * - ``eco3``
     - SLVT only for taps with late port registers (``r20``, ``r21``)
     - drop 1.03%, port skew 55.7 ps (lanes 4 and 9 untouched)
   * - ``eco4``, now ``eco``
     - every tap but the late ones to RVT
     - all four checks pass, drop 0.86%, the same as the routed slice

The routed slice without any ECO read 0.86% too, so the SLVT clock cells of
regions ``r20`` and ``r21``, two of whose branches run in that row, caused the
rise. The rerouting draft also crashed in ``dbITerm::setAccessPoint`` once,
after a repair with a 10% slew margin had added four buffers and 16 nets were
routed again around the other 39,178 held ones. OpenROAD's ``repair_timing``
crashed in ``repairSetup`` in the swap stage without the placement estimate
that it expects, so the stage swaps path by path itself.

The timing views written from the ECO's database (one corner a session) give
a clock tree path of 299 to 425 ps at SS and 190 to 304 ps at FF, against 329
to 506 ps and 224 to 363 ps for the second route.

Sign-off
========

``signoff run`` judged the ECO's database whole (``signoff/pcu_slice.toml``,
six threads, ``--record``): **SIGNOFF PASS**, 28 checks passed and the rest not
applicable. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - second route (c34520a)
     - planned tree and ECO
   * - setup at SS
     - -2.3 ps, one endpoint
     - +7.8 ps (``coef_row[2]`` to ``coef_row_q[2]``)
   * - hold at FF
     - -15.8 ps, 12 endpoints
     - +3.4 ps
   * - clock slew at TT
     - 156.8 ps, 15 pins
     - 31.4 ps
   * - port register skew at SS, TT, FF
     - 71.5 ps, 39 of 150 over 50 ps
     - 31.2, 36.7 and 42.0 ps
   * - signal slew at SS
     - 11 pins, worst 577 ps
     - none over
   * - drop on VDD and VSS
     - 0.82% and 0.85%
     - 0.86% and 0.88%
   * - power in the workload at TT (estimate)
     - 58.7 mW
     - 58.9 mW
   * - clock latency and skew at SS (sign-off's figures)
     - 397 ps, 159 ps
     - 422 ps, 68 ps
   * - clock power in the workload (estimate)
     - 4.4 mW
     - 4.8 mW
   * - placed cells
     - 40,193
     - 38,345
   * - SLVT share of cells (``make targets``)
     - 5.4%
     - 6.5%

The placed cells by kind (``make slice-cell-kinds``) against the 28,727 of
synthesis:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - placed
     - tree
     - global route and final
   * - synthesis logic (294 resized at placement, 345 by the end)
     - 24,792
     - 23,123
     - 23,123
     - 23,123
   * - flops, all swapped to scan flops at the floorplan
     - 3,934
     - 3,934
     - 3,934
     - 3,934
   * - ties
     - 1
     - 392
     - 392
     - 392
   * - port buffers
     - 0
     - 147
     - 147
     - 147
   * - design repair (slew, capacitance, fanout)
     - 0
     - 1,604
     - 1,613
     - 1,801
   * - clock tree
     - 0
     - 0
     - 745
     - 745
   * - setup repair
     - 0
     - 0
     - 0
     - 0
   * - hold buffers
     - 0
     - 0
     - 7,403
     - 8,203
   * - placed cells
     - 28,727
     - 29,200
     - 37,357
     - 38,345

Synthesis's 1,669 buffers went at global placement, and repair put back 1,604.
The ECO added no cell.
