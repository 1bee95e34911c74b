============================
Flat timing of the first top
============================

``make flat-timing`` read the top's netlist and the slice's netlist as sign-off
wrote them (``build/signoff/top/layout/final.v`` and
``build/signoff/slice/layout/final.v``), linked the top with all eight slice
copies as netlists, and read the top's parasitics and the slice's once for
each copy (``read_spef -path``), at SS and FF in ``func`` and ``shift``, one
``sta`` session each. Every loaded net had its parasitics in all four runs. The
top is the one routed with the clock trunk on the second slice's views
(``top_second_route.rst``), and the slice is that second slice
(``slice_second_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - setup TNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold TNS (ps)
     - hold endpoints
   * - SS, func
     - -301.3
     - -47,138
     - 644
     - -101.9
     - -7,069
     - 256
   * - SS, shift
     - -3,144.7
     - -16,752
     - 6
     - -264.1
     - -7,678
     - 259
   * - FF, func
     - -154.9
     - -552
     - 14
     - -146.6
     - -28,933
     - 457
   * - FF, shift
     - -2,722.1
     - -14,977
     - 6
     - -241.2
     - -29,490
     - 460

Worst paths:

.. code-block:: text

   SS func setup  -301.3  u_fanout_south/row_coef_word[1] -> g_slice[3].u_slice/coef_word_q[1]
   SS func setup  -268.4  scan_in[30] -> g_slice[3].u_slice/u_filter.gen_lane[9].u_lane.sum_m1[4]
   SS func hold   -101.9  cap_in[103] -> u_capture_west/q[103]
   FF func hold   -146.6  bf_data[106] -> u_sequencer/beat_sample[106]
   SS shift setup -3144.7 rst_n -> u_reg_port/request

The shift setup misses are the reset pins through the synchronizers' bypass
muxes, whose ``scan_mode`` input has 1.6 to 2.8 ns of slew (the top's
sign-off shows the same). The setup misses in ``func`` are the coefficient
and scan paths from the south fan-out row into the far slices. The top's
sign-off, which times the slices by their Liberty views, has -243.6 ps on the
scan paths into slices 0 and 3 and does not show the coefficient paths among
its worst.

The hold misses at the input ports are larger here than in the top's own
sign-off run (``bf_data[106]`` to ``beat_sample[106]``: -146.6 ps flat, -37.5
ps there, at FF). The port budgets count from the mean clock arrival of the
registers, and the flat netlist takes that mean over the slices' 31,000
registers as well as the top's 1,300, so the input ports' minimum delay moves
with it. The hold misses from the slices' outputs into the gather rows
(-76 ps at FF in the top's sign-off) show in both.

Not run: typical corner, and the shift paths inside the slices beyond what
the same sessions time.

Third top route with the signed-off slice
=========================================

``make flat-timing FLAT_TOP_DIR=build/signoff/top_v3`` ran on the top's third
route (sign-off's netlist and extraction of ``build/signoff/top_v3``) with all
eight copies of the signed-off slice (``build/signoff/slice``), four threads,
12 minutes.

.. code-block:: text

   corner mode  setup WNS    setup TNS violating  hold WNS     hold TNS violating  result
   SS     func   check_setup finds unclocked registers or unconstrained endpoints
   SS     shift   -3177.0     -16897.6         6    -251.7     -15255.1       357  violated
   FF     func   check_setup finds unclocked registers or unconstrained endpoints
   FF     shift   -2739.6     -15051.9         6    -234.7     -51858.1       601  violated

Both ``func`` runs stopped at the script's own check, which fails on any
unconstrained endpoint: the 68 scan inputs that the ``func`` false path from
``scan_in`` (commit 93d1022) leaves without a check. CI's check accepts those
endpoints when they trace through buffers to a ``scan_in`` port; the flat
script does not yet, so ``func`` has no flat figure on these layouts. In
``shift`` the worst setup and hold paths start at ``rst_n`` (to
``u_reg_port/request`` and the reset synchronizers), the constraint misses of
the top's own sign-off. The top of this run was balanced to the second slice's
views, not to the signed-off slice's.
