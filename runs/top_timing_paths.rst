=======================================
Top timing on the routed top of 489ca8f
=======================================

The routed top (flow of commit 489ca8f, work folder ``build/pcu_top_v2route``)
was judged by `signoff run signoff/pcu_top.toml -D work=build/pcu_top_v2route
--only slack,sdc,constrained,exceptions`, once with the constraints as they
stood (``build/signoff/top_timing_dev/base``) and once with the two constraint
changes below (``build/signoff/top_timing_dev/sdc1``). The base run gave the same
figures as the whole sign-off run of the README. For the path detail,
sign-off's own database, parasitics and Liberty list were read in separate
openroad sessions (``build/top_timing_dev/sta_session.tcl``, one thread, SDC
sourced after the SPEF and the SPEF read again, as sign-off does). They reproduce sign-off's
slack to the tenth of a picosecond, for example -243.6 ps at ``scan_in[1]`` and
-75.9 ps at ``u_gather_south/slot_data[4]``.

Result
======

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before
     - after
   * - func SS setup
     - -243.6 ps, 228 endpoints, TNS -16.68 ns
     - -176.7 ps, 207 endpoints, TNS -14.62 ns
   * - func SS output setup
     - -109.8 ps, 14
     - -109.8 ps, 14
   * - func SS hold
     - -30.5 ps, 71
     - -30.5 ps, 71
   * - func TT setup
     - -115.5 ps, 74
     - -115.5 ps, 68
   * - func FF setup
     - -72.8 ps, 9
     - -72.8 ps, 8
   * - func FF hold
     - -75.9 ps, 218
     - -75.9 ps, 218
   * - func FF output hold
     - -48.3 ps, 27
     - -48.3 ps, 27
   * - shift SS setup
     - -3,260 ps, 6
     - -3,260 ps, 6
   * - shift SS hold
     - -157.8 ps, 74
     - -157.8 ps, 74
   * - shift FF hold
     - -132.1 ps, 222
     - -132.1 ps, 222
   * - shift FF output hold
     - -48.3 ps, 27
     - -48.3 ps, 27
   * - rst_n, reg_rst_n bound (func SS)
     - -85.1 ps, 4
     - +924.2 ps
   * - sdc, constrained, exceptions
     - 21/21, 19/19, 3/3 pass
     - 21/21, 19/19, 3/3 pass
   * - exceptions, excepted endpoints, timed endpoints
     - 10, 624, 7,628
     - 11, 692, 7,560


Commits: 93d1022 (constraints), 9de2b32 (comment in the sign-off configuration).
An early run with the new SDC on the same flow's placed database
(``3_place.odb``, ``build/signoff/top_timing_dev/early``), which CI runs in that
form, passes lock, placement, exceptions, constrained and sdc.
The ``slack`` check stays open.

Failing endpoints by cause
==========================

Counted from sign-off's ``sta.tsv`` (one row per endpoint, worst path), after
the constraint changes. The causes are stated below the table.

.. list-table::
   :header-rows: 1

   * - cause
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS
     - shift FF
   * - A. scan_in timed into the slices in func (fixed)
     - 17 (-243.6) before, 0 after
     - -
     - 1 (-30.0) before, 0 after
     - -
     - -
     - -
   * - B. reset pins' 1 ns bound counted the whole tree (fixed)
     - 4 (-85.1) before, 0 after
     - -
     - -
     - -
     - -
     - -
   * - C. env_ready into the gather's output register
     - 67 (-176.7)
     - -
     - -
     - -
     - -
     - -
   * - D. cap_in into the west capture stage
     - 83 (-175.9)
     - -
     - 8 (-72.8)
     - -
     - -
     - -
   * - E. top fan-out and gather rows into slice inputs
     - 54 (-121.6)
     - -
     - -
     - -
     - -
     - -
   * - F. cap_out from the east capture stage (output)
     - 13 (-109.8)
     - -
     - 2 (-38.0)
     - -
     - -
     - -
   * - G. south gather row to the output register
     - 1 (-94.2)
     - -
     - -
     - -
     - -
     - -
   * - H. slice scan_out to the scan_out ports (output)
     - 1 (-20.8)
     - -
     - -
     - 27 (-48.3)
     - -
     - 27 (-48.3)
   * - I. bf_* into the sequencer's input register
     - 2 (-14.6)
     - -
     - -
     - 32 (-37.5)
     - -
     - 32 (-37.5)
   * - J. slice outputs into the gather rows
     - -
     - 65 (-30.5)
     - -
     - 143 (-75.9)
     - 65 (-30.5)
     - 143 (-75.9)
   * - K. SI pins of the top's own scan flops
     - -
     - 3 (-15.8)
     - -
     - 32 (-27.0)
     - 3 (-15.8)
     - 32 (-27.0)
   * - L. other top register to register hold
     - -
     - 3 (-11.1)
     - -
     - 11 (-26.0)
     - 3 (-11.1)
     - 11 (-26.0)
   * - M. rst_n, reg_rst_n through the scan_mode bypass (setup)
     - -
     - -
     - -
     - -
     - 6 (-3,260)
     - 6 (-2,839)
   * - N. rst_n into the reset synchronizers (hold)
     - -
     - -
     - -
     - -
     - 3 (-157.8)
     - 4 (-132.1)


The shift columns count setup and hold together. K has the same slack in func
and in shift on all 1,344 SI pins, because hold does not depend on the period
and the clock tree is the same in both modes.

Four physical causes lie behind C to N, M aside:

1. The clock trunk leaves the slices early. The top's registers reach their
   mean at 948.1 ps at SS (664.2 ps at FF). The slice pins, plus the middle of
   the slice's insertion from its view (417.2 ps at SS, 293.3 ps at FF), reach
   837 to 893 ps at SS and 559 to 606 ps at FF, so the slices' registers are
   clocked 55 to 111 ps before the top's. Taps 4 and 5, which clock the south
   strip (fan-out row, sequencer input register, coefficient loader, reset
   synchronizers), are 61 and 93 ps late at SS (51 and 92 ps at FF). The top's
   own taps spread from 902 to 1,041 ps at SS. This drives E, H, I,
   J, L and N.
2. Long top nets run on M2 and M3, and some repeaters stand far off the
   route. The net from ``place9455`` to ``u_capture_west/q[122]`` has 202 um of M2,
   the net into ``scan_out[4]`` (``wire10717``) 95 um of M2 and 76 um of M3, and
   the gather's ``wire9861`` 89 um of M2. Those segments take 120 to 180 ps each,
   1.0 to 1.2 ps/um. This drives D, F, G, the out_ready path of E and the
   setup side of H.
3. Sign-off counts port budgets from the reference pin's late arrival and
   captures at the register's early arrival, with no common path between them.
   At SS that costs 115 ps on a port path when the register sits on the same
   tap as the reference pin (D) and 153 ps when it sits 32 ps early (C). This
   is how the tool defines the budget and the locked limits fix the figures,
   so the paths have to fit in what is left.
4. env_ready enters the gather's load enable early and fans out to 70 flops.

A. scan_in into the slices in func (fixed)
==========================================

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: g_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
     1009.3 ^ u_fanout_north/row_sample[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1309.3 v input external delay
     1755.4 v g_slice[0].u_slice/scan_in[1] (pcu_slice)
     1405.0 ^ g_slice[0].u_slice/clk (pcu_slice)
      136.8   1511.8   library setup time
     -243.6   slack (VIOLATED)

The scan ports are on the north edge and each slice takes its chains on its
south edge, so chain 1 runs 380 um down the west strip (446 ps) to slice 0.
In func that path does nothing. ``write_timing_model`` wrote the slice's SI
checks as plain setup and hold arcs on ``scan_in`` (setup -188 to -114 ps, hold
168 to 231 ps at SS), because ASAP7's SDFH carries an SI check with no ``when``
condition beside the two that need SE, and case analysis on ``scan_en`` removes
only the conditioned ones.

``scan_in`` is cut in the top's func mode (`set_false_path -from [get_ports
{scan_in[*]}]`, func only). No func view of the slice without scan arcs was
written, because sign-off takes one Liberty view per corner for ``pcu_slice`` and
times both modes with it, so such a view would also drop the slice's
``scan_in`` checks from shift, where they are real (the SI hold of 168 to 231 ps
is what the top's shift mode must meet). The flow mode keeps ``scan_in`` timed,
since it leaves ``scan_en`` free.

What proves the exception. In the final netlist, ``scan_in[0]`` to ``[63]`` each
reach one slice ``scan_in`` pin and nothing else, and ``scan_in[64]`` to ``[67]``
each reach one SI pin (``u_gather_north/slot_data``, two ``u_gather/env_data``
bits, ``u_reg_port/u_core_reset_in_reg/meta``), found with `get_fanout
-endpoints_only`` in the same openroad sessions. Sign-off's ``rtl`` check compares each level's
final netlist with its RTL, register by register, with ``scan_en`` held at 0
(the ``[[inserted]]`` entries), and neither RTL reads ``scan_in``:

- Slice (``build/signoff/slice``, the slice whose views the top uses): 3,986 of
  3,986 registers' next states and 1,616 of 1,616 macro inputs proved, no
  undecided point. So with the slice's ``scan_en`` at 0, no slice register's
  next state depends on ``scan_in``.
- Top (``build/signoff/top``, the same routed top): 856 of 856 macro inputs
  proved, which includes every slice's ``scan_en`` pin being the ``scan_en`` port
  as in the RTL, and 1,287 of 1,303 registers' next states proved. The 16 left
  to 64 random runs are ``u_reg_port.read_hold[16:31]``, none of them fed by
  ``scan_in``.

Together these prove that with ``scan_en`` at 0, no register at either level
takes a value from ``scan_in``, which covers both setup and hold of every path
the exception removes. They do not prove that ``scan_en`` stays at 0 in
functional operation (that is the mode's definition, held by case analysis in
the same file), and they say nothing about the 16 undecided registers, which
the exception does not touch. The check was not run again after the change
because the netlists did not change.

The SI pins of the top's own flops (K) stay timed in func. Their hold slack is
the same as in shift to the picosecond, and their setup passes at 1 GHz, so an
exception there would remove nothing that shift does not check anyway.

B. Reset pins' bound (fixed)
============================

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reg_port/u_core_reset_in_reg/meta$_DFF_P_ (... clocked by reg_clk)
   Path Group: path delay
     1009.3 ^ u_fanout_north/row_sample[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0    1009.3 ^ input external delay
     1052.7 ^ u_reg_port/u_core_reset_in_reg/meta$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1000.0    1000.0   max_delay
      -85.1   slack (VIOLATED)

The func SDC gave ``rst_n`` and ``reg_rst_n`` their zero input delay through
``at_mean_arrival``, so the arrival carried the reference pin's 1,009 ps of
tree, while ``-ignore_clock_latency`` drops only the capture side. The 1 ns bound
was meant for the 43 ps of wire. Both pins now take ``-clock clk`` and `-clock
reg_clk` alone, the edge that the comment above them already named: +924.2 ps
and +931.8 ps at SS. Two of the four misses were reported as internal path
endpoints at the bypass gates' A1 pins (``u_core_reset_sync/_4_/A1``), and they
pass with the others. The sdc check does not apply port budgets to these two
pins in func, since only the bound times them.

C. env_ready into the gather (67 endpoints, -176.7 ps at SS)
============================================================

.. code-block:: text

     1009.3 ^ u_fanout_north/row_sample[22]$_DFF_P_/CLK
     1509.3 ^ input external delay
     1540.5 ^ input287/Y (BUFx2_ASAP7_75t_L)
     1594.6 ^ u_gather/hold13898/Y (BUFx2_ASAP7_75t_R)
     1617.7 v u_gather/_561_/Y (NOR2x1_ASAP7_75t_SL)
     1706.4 v u_gather/_563_/Y (OR5x2_ASAP7_75t_SL)
     1759.0 v u_gather/place7675/Y (BUFx6f_ASAP7_75t_L)      60 loads
     1949.0 ^ u_gather/_954_/Y (NAND2x1_ASAP7_75t_R)
     1974.1 ^ u_gather/env_data[49]$_DFFE_PP_/D
     1856.3 ^ u_gather/env_data[49]$_DFFE_PP_/CLK             tap 20
     -176.7   slack (VIOLATED)

``load = complete & (!env_valid | env_ready)`` came out of synthesis with
``env_ready`` at the front of the AND of the eight ``slot_full`` bits, then one
buffer for 60 loads spread over the output register, whose net alone costs
190 ps. In the die the path has 1000 - 500 - 30 - 29 (setup) - 153 (cause 3)
= 288 ps and uses 465 ps. With the trunk trimmed (what-if below) it is still
-151 ps. Proposal, in this order:

- ECO: clone ``place7675`` into four buffers of 16 to 18 flops each, placed in
  the 27 um span of the output register, and swap ``hold13898`` for a smaller
  delay cell (env_ready hold is +19.3 ps at SS and +5.2 ps at FF, so some delay
  must stay). Both are changes that the ECO's frozen logic allows. The 190 ps
  enable net should fall to about 60 ps and the hold cell to about 30 ps, some
  150 ps in all, which meets only with the trunk trimmed (-151 ps there).
- Moving ``env_ready`` to the last gate is a change of logic, not of buffers,
  so it needs new synthesis. The robust form registers ``complete`` from the
  slots' next state, so that ``load = complete_q & (!env_valid | env_ready)``
  leaves one gate between the input buffer and the enable tree. That moves no
  latency, and the path becomes about 30 + 25 + 60 + 30 = 145 ps against 288.
  It needs the reason from this report in its commit, since the RTL is frozen.

D and F. Capture bus (83 + 8 and 13 + 2 endpoints)
==================================================

.. code-block:: text

     1559.3 v input external delay                      cap_in[122] at (0.0, 193.7)
     1589.1 v wire3558/Y  (BUFx12f_ASAP7_75t_SL)        at (2.6, 193.9)
     1642.8 v wire10776/Y (BUFx16f_ASAP7_75t_SL)        at (89.9, 195.8)
     1752.6 v wire10775/Y (BUFx16f_ASAP7_75t_SL)        at (243.9, 196.0)
     1896.3 v place9455/Y (BUFx12f_ASAP7_75t_SL)        at (407.5, 196.0)
     1999.3 v u_capture_west/q[122]$_DFF_P_/D           at (193.7, 193.6), slew 311 ps
     -175.9   slack (VIOLATED)

     1019.0 ^ u_capture_east/q[92]$_DFF_P_/QN            at (568.8, 190.9)
     1049.6 v wire10448/Y (BUFx16f_ASAP7_75t_SL)        at (580.6, 187.9)
     1370.4 v wire10446/Y (BUFx16f_ASAP7_75t_SL)        at (693.1, 8.9)
     1447.2 v wire10192/Y (BUFx16f_ASAP7_75t_SL)        at (761.1, 90.7)
     1538.4 v wire815/Y   (BUFx16f_ASAP7_75t_SL)        at (765.5, 190.9)
     1539.1 v cap_out[92] (out)                          at (768.4, 191.6)
     -109.8   slack (VIOLATED)

Both stages sit where the plan puts them (west stage x 187 to 196 um, east
stage x 566 to 575 um, both at the middle channel's height), but the repeaters
do not: ``cap_in[122]`` runs 620 um for a 194 um distance, out to x = 407.5 and
back, with its last 202 um on M2, and ``cap_out[92]`` runs down to the south
strip and up again. That the FF corner also fails (-72.8 ps) shows the wire
delay does not scale with the corner. The segment has 1000 - 550 - 30 - 41 -
115 = 264 ps in the die. On the better parts of the same net a repeated M6
segment took 0.7 ps/um and an M4 one 0.9 ps/um, so a straight 194 um costs
about 150 to 170 ps. That leaves roughly +80 ps on ``cap_in`` and about +200 ps
on ``cap_out``, whose register is on a tap 36 ps early, which helps an output.

Proposal: an ECO on the routed top that removes the repeaters of the 136 +
136 port nets and rebuffers them along the straight line, routed on M6 and M7
(see the layer proposal). No budget or stage move is needed. Moving both stages
out to the west and east strips would shorten the port segments to under
10 um and leave 740 um for the middle segment's 970 ps, but it changes the
plan's floorplan and adds hold buffers at both ports, so it is kept only as the
fallback if the rebuffered nets still miss.

E. Top rows into slice inputs (54 endpoints, -121.6 ps at SS)
=============================================================

.. code-block:: text

     1108.9 ^ u_fanout_south/row_coef_word[1]$_DFF_P_/CLK   tap 5
     1325.8 ^ place8176/Y (BUFx3_ASAP7_75t_R)  67.7 fF, 336 ps slew, at (383.0, 48.9)
     1641.6 ^ g_slice[3].u_slice/coef_word[1] (pcu_slice)   974 ps slew
     1393.0 ^ g_slice[3].u_slice/clk (pcu_slice)
      144.8   1520.0   library setup time
     -121.6   slack (VIOLATED)

The broadcast fields (coefficients, index, zone, phase, set, shifts, reset)
leave one register per bit in the south strip and are shared by two or four
slices. Repair left ``coef_word[1]`` for slices 2 and 3 on one BUFx3 with 189 um
of M2 and 140 um of M5 and M6 behind it (974 ps of slew at the pin). The
launch is on tap 5 (93 ps late) and the capture at slice 3, whose clock is
111 ps early. With the trunk
trimmed, 53 of the 54 pass and the last is ``out_ready`` of slice 7 (-51.7 ps),
from the north gather row over 520 ps of wire, mostly on M2.

G. South gather row to the output register (1 endpoint, -94.2 ps)
=================================================================

``u_gather_south/slot_data[0]`` at x = 136 um in the middle channel to
``u_gather/env_data[0]`` at x = 383 um in the north strip: four BUFx16f segments
of 121 to 155 ps on M2 and M3. About 440 um of distance in one cycle works on
M6 and M7 (the layer proposal) and not on M2. If the rerouted net still misses,
a register stage for the south row in the gather costs one cycle (47 of the 50
cycles of latency, leaving 3 spare).

H. Slice scan_out to the ports (1 setup at SS, 27 hold at FF)
=============================================================

The output hold miss (``scan_out[41]`` straight from slice 5's ``scan_out[1]``
through one BUFx2, -48.3 ps) is the same in shift, where it is real: the slice
launches early (cause 1) and the port has min delay 0. The func setup miss
(``scan_out[4]``, -20.8 ps) is slice 0's chain 4 running 630 ps from the south
row to the north edge on M2 and M3. It becomes -114.7 ps with the trunk
trimmed, because slice 0's clock then moves 98 ps later. ``scan_out`` in func is
timed by a budget of the top's SDC (30% of the core cycle), not by the specification,
which gives scan pins only the 100 MHz shift, and no proof covers it, since
sign-off compares no ``scan_out`` output. Proposal: once chip integration
confirms that nothing samples ``scan_out`` outside shift, cut it in func with
that reason. Until then it stays timed and the ECO rebuffers it.

I, L, N. Holds on taps 4 and 5 (32, 11 and 3 to 4 endpoints)
============================================================

``bf_data[106]`` leaves the reference's early 623 ps and reaches
``u_sequencer/beat_sample[106]`` at 732 ps, after six hold buffers, against a
capture clock of 760 ps on tap 4: -37.5 ps at FF. ``rst_n`` reaches
``u_core_reset_sync/meta`` in shift at 924.5 ps against a capture clock of
1,072.3 ps on tap 4: -157.8 ps at SS. The L misses are the coefficient loader
and the south fan-out row, also on tap 4. The flow never repairs the ``rst_n``
path, because its own mode cuts the reset pins' hold. In the trimmed what-if
I passes, L falls from 11 endpoints to 2 (-2.3 ps), and ``rst_n`` (not run in
shift) would still miss by about 95 ps, since tap 4 moves only 61 ps. The pin
then needs hold buffering, which is harmless to the func bound (+924 ps).

J. Slice outputs into the gather rows (143 endpoints at FF, -75.9 ps)
=====================================================================

.. code-block:: text

      256.3 ^ g_slice[0].u_slice/clk (pcu_slice)
      587.7 ^ g_slice[0].u_slice/out_valid (pcu_slice)
      606.7 v u_gather_south/slot_data[4]$_DFFE_PP_/D
      674.5 ^ u_gather_south/slot_data[4]$_DFFE_PP_/CLK      tap 10
      -75.9   slack (VIOLATED)

The slice launches about 98 ps early (cause 1). In the trimmed what-if 67
endpoints remain at -19.7 ps, from the on-chip variation between the gather
taps and the slices' own trees, and those need hold buffers at the top.

K. SI pins of the top's flops (32 at FF, -27.0 ps)
==================================================

The failing hops run from one tap to a later one (tap 13 to 14, tap 3 to 4,
the register file's gated clock to tap 4), with the same slack in both modes.
They need hold buffers in the ECO, and the trunk trim changes which hops fail
(24 at -48.4 ps in the what-if). They stay timed in func (see A).

M. Shift setup from the reset pins (6 endpoints, -3.26 ns)
==========================================================

The reset synchronizers' bypass muxes see 1.6 to 2.8 ns of slew from the
unbuffered ``scan_mode`` port. This is the buffering already under way in the
flow, and it was left there.

What-if: the clock trunk trimmed
================================

To size cause 1, each tap was moved in the same openroad sessions by instance
derates (a delay added on the tap buffer, a delay taken off spread over its pad chain) so that
every top tap sat at the top's mean and every slice pin at the mean less the
view's insertion. This is an estimate, not a rebuilt tree: wire delays did not
move, and the slice pins came out within 8 ps of their targets.

.. list-table::
   :header-rows: 1

   * - after the constraint changes, SS and FF, func
     - now
     - trimmed
   * - E. top rows into slice inputs, SS setup
     - 54, -121.6 ps
     - 1, -51.7 ps
   * - J. slice outputs into gather rows, FF hold
     - 143, -75.9 ps
     - 67, -19.7 ps
   * - I. bf_* into the sequencer, FF hold
     - 32, -37.5 ps
     - 0
   * - H. scan_out, FF output hold
     - 27, -48.3 ps
     - 0
   * - I. bf_* into the sequencer, SS setup
     - 2, -14.6 ps
     - 6, -97.2 ps
   * - F. cap_out, SS output setup
     - 13, -109.8 ps
     - 30, -143.5 ps
   * - H. scan_out, SS output setup
     - 1, -20.8 ps
     - 4, -114.7 ps
   * - C. env_ready, SS setup
     - 67, -176.7 ps
     - 66, -151.1 ps
   * - K. SI pins, FF hold
     - 32, -27.0 ps
     - 24, -48.4 ps
   * - C. env_ready, FF hold
     - 0
     - 6, -30.1 ps


The trim removes the clock part of E, I (hold), H (hold) and most of J, and
exposes the long wires that the late south taps and the early east tap had
hidden (bf_* setup, cap_out, scan_out). The targets proposed for the trunk,
at SS and FF, are slice pins 55 to 111 ps and 58 to 105 ps later (slice 3 the
most, slice 6 the least), tap 5 93 and 92 ps earlier, and taps 4, 6 and 7 35
to 61 ps earlier at SS. The trunk belongs to the flow work under way, so this is
handed over as figures only.

Port budgets
============

The SDC gives every top port exactly the locked figures (bf 450 and 500 ps,
env 500 ps, cap 550 ps, reg 4 ns, inputs -min 0) in both modes, and the
[[timing.port]] entries of ``signoff/pcu_top.toml`` repeat them for shift and add
the scan pins (0.3 ns in func, 3 ns in shift and on ``reg_clk``) and the reset
pins in shift (3 ns). The sdc check passes 21 of 21 before and after. Measured
against them, at SS in func after the changes:

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup
     - worst hold (FF)
     - what limits it
   * - bf_* in
     - -14.6 ps (bf_valid)
     - -37.5 ps (bf_data[106])
     - tap 4, wire from the south pins
   * - bf_ready out
     - +303.6 ps
     - +81.0 ps
     - -
   * - env_ready in
     - -176.7 ps
     - +5.2 ps
     - C
   * - env_* out
     - +161.0 ps
     - +19.1 ps
     - -
   * - cap_in
     - -175.9 ps
     - +5.4 ps
     - D
   * - cap_out
     - -109.8 ps
     - +91.4 ps
     - F
   * - reg_*
     - +5,709.9 ps
     - +11.2 ps
     - -
   * - scan_out (func)
     - -20.8 ps
     - -48.3 ps
     - H


No port budget is wrong for what the neighbours need, and the locked ones
cannot move. Every port miss is a wire or clock cause inside the top.

Budget between the levels
=========================

The slice gives the top 600 ps of each cycle on its inputs and outputs and
keeps 400 ps (``constraints/pcu_slice.sdc``, min 0 both ways). What each side
measures at SS in func:

.. list-table::
   :header-rows: 1

   * - boundary
     - slice's own sign-off (600 ps outside)
     - top, from the top's mean (by the slice views)
   * - inputs, max
     - slack -2.3 (coef_data) to +102 ps (rst_n): the slice uses all of its 400 ps, much of it hold buffering for min 0
     - coef_word 693.5, cfg_shift_fund 707.7, in_index 673.5, coef_data 637.4 ps, 157 to 161 ps of it the late launch on tap 5, and out_ready 640.9 ps (23 ps launch)
   * - outputs, max
     - slack +173.6 to +222.3 ps: the slice uses about 200 ps
     - slice pin at mean + 81 to 161 ps, slack into the gather +117 ps or more
   * - outputs, min (FF)
     - hold slack +59.8 ps (out_data): the slice holds its outputs 60 ps past its mean
     - the gather needs 76 ps now, about 20 ps with the trunk trimmed


On the max side the split fits once the trunk is trimmed: the top's worst
slice input then needs about 530 to 595 ps (clock-to-output and wire, 481 to
547 ps, plus the 5% late launch), and only ``out_ready`` of slice 7 needs more,
which the layer proposal addresses. The slice has no input slack to give, so no
move of the input split is proposed. The output side leaves about 170 ps
unused in the slice, which the top does not need either.

On the min side, one change to the slice's constraints is proposed: an output minimum
of -40 ps in the slice's func budget (``set_output_delay -min -40`` on the stream
outputs and ``scan_out``), so that the slice keeps the 60 ps it already holds
(20 ps left to it on the stream outputs, 7 ps on ``scan_out``) and a slice ECO
cannot spend it. The top counts on it: the trimmed what-if leaves the gather
at -19.7 ps with the slice's 60 ps in place.
It costs the slice nothing at today's figures.

Proposals not built
===================

- Clock trunk: the targets in the what-if section, for the trim under way.
- Routing layers: long top nets (capture bus, fan-out broadcast, gather rows,
  scan ports) should run on M6 and M7 over the slices, not on M2 and M3 in the
  channels. Today's segments cost 1.0 to 1.2 ps/um, and a repeated M6 segment
  measured 0.7 ps/um on the same capture-bus net. This is a change to the top's
  flow (a layer range for nets over about 100 um, and the repair's wire RC to
  match), which is left to the flow.
- ECO on the routed top: rebuffer the capture-bus port nets and the broadcast
  nets, clone the ``env_ready`` enable buffer, and add hold buffers for J, K, N
  and the remaining I and H.
- Fallbacks with figures: capture stages into the edge strips (port segments
  under 10 um, middle 740 um in 970 ps), a south-row gather stage (47 of 50
  cycles), a registered ``complete`` in the gather (no latency, new synthesis).
- Slice: output minimum of -40 ps (above).
- ``scan_out`` in func: cut once chip integration confirms it is read only in
  shift.

Not done or not checked
=======================

- The TT corner was counted but not read path by path.
- The rtl and equiv checks were not run again, since the netlists did not
  change. The exception rests on the runs in ``build/signoff/top`` and
  ``build/signoff/slice``.
- The trimmed-trunk figures come from instance derates in a separate openroad
  session, not from sign-off, and shift was not run that way.
- Flat timing (``make flat-timing``) was not run again with the new SDC.
- A slice view with ``scan_in`` checks conditioned on ``scan_en`` (a ``when`` on the
  arcs) might let one view serve both modes without an SDC exception. It was
  not tried, because ``write_timing_model`` writes no conditions and the view
  would need editing after it is written.

