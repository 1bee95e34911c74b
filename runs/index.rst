=============
Runs
=============

One row per run that reached a stage worth recording. Slack is at SS in the
``func`` constraints, with scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty: before the clock tree (ideal clocks, placement parasitics) for runs
that stopped at placement, and from sign-off's extracted parasitics for routed
runs. Overflow is the global router's total after placement unless the row says
otherwise. Area is the design area that ORFS
reports: cells, taps and macros, with the slices' full area at the top. Figures that rest on the SRAMs' typical-only views are
estimates. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - sizing, ``LANES = 8``
     - 36b13ca
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 14,977
     - ``sizing.rst``
   * - sizing, ``LANES = 10``
     - 36b13ca
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 15,491
     - ``sizing.rst``
   * - slice placement
     - 6bee0c0
     - slice
     - detailed placement
     - +4.9
     - 0
     - -3.2 (FF, before the tree)
     - 1,104
     - not routed
     - 16,221
     - ``placement.rst``
   * - slice congestion trials
     - 6bee0c0
     - slice
     - global route
     - +0.3 to +2.3
     - 0
     - -
     - 1,664 and 10,606
     - not routed
     - -
     - ``congestion_trial.rst``
   * - slice, line store one channel lower
     - 1d882f3
     - slice
     - detailed placement
     - +8.4
     - 0
     - -3.1 (FF, before the tree)
     - 599
     - not routed
     - 16,218
     - ``line_store_channel.rst``
   * - top placement
     - 6bee0c0
     - top
     - detailed placement
     - +125.6
     - 0
     - -0.3 (FF, before the tree)
     - 0
     - not routed
     - 252,456
     - ``placement.rst``
   * - slice, reset registered at its edge
     - 0d79e96
     - slice
     - detailed placement
     - +76.2
     - 0
     - -2.9 (FF, before the tree)
     - 715
     - not routed
     - 16,213
     - ``slice_reset_register.rst``
   * - slice, line-store columns
     - af564e4
     - slice
     - global route
     - +58.4 (placed)
     - 0
     - +1.6 (after repair at global route)
     - 0, and 0 after the tree
     - not routed
     - 16,213
     - ``line_store_columns.rst``, ``slice_clock_tree.rst``
   * - slice, first route and sign-off
     - 42cdf02
     - slice
     - GDS, whole sign-off (FAIL, 6 checks)
     - +12.8
     - 0
     - -8.1 (FF, 15 endpoints)
     - 0
     - 2 router markers, 0 in drc
     - 16,866 (cells 5,023, macros 11,842)
     - ``slice_first_signoff.rst``
   * - slice, flow with the sign-off fixes
     - c34520a
     - slice
     - global route (stopped in detailed route)
     - +6.8 (after repair at global route)
     - 0
     - -35.9 (after repair at global route)
     - 0, and 0 after the tree
     - not routed
     - -
     - ``slice_first_signoff.rst``
   * - top on the routed slice's views
     - 42cdf02
     - top
     - detailed route, stopped at 183 violations
     - -185 (after the tree, placement parasitics)
     - -
     - -37.6 (after the tree)
     - 112 after the tree
     - 183 router violations after 10 passes
     - -
     - ``top_first_route.rst``
   * - slice, second route and sign-off
     - c34520a
     - slice
     - GDS, whole sign-off (5 checks open)
     - -2.3
     - -2.3
     - -15.8 (FF, 12 endpoints)
     - 0
     - 0
     - 17,087 (cells 5,244, macros 11,842)
     - ``slice_second_signoff.rst``
   * - top, own clock trunk, on the first slice views
     - 8558439
     - top
     - global route
     - -37.2 (after the tree, placement parasitics)
     - -
     - +10.6 (after the tree)
     - 0 after the tree
     - not routed
     - -
     - ``top_clock_trunk.rst``
   * - top, routed on the second slice's views
     - 489ca8f
     - top
     - GDS, whole sign-off
     - -243.6
     - -16,680
     - -76 (FF, 218 endpoints)
     - 0 after the tree
     - 0 router violations; 1,459 deck markers in the grid's via stacks
     - 252,683 (cells 1,711, slices 250,972)
     - ``top_second_route.rst``
   * - flat timing, both routed netlists
     - 489ca8f
     - top and slices
     - flat sta at SS and FF
     - -301.3
     - -47,138
     - -146.6 (FF)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - slice, planned clock tree, route, ECO and sign-off
     - 312a468
     - slice
     - GDS of the ECO variant, whole sign-off: SIGNOFF PASS
     - +7.8
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 16,939 (cells 5,097, macros 11,842)
     - ``slice_clock_design.rst``
   * - top, third route: new grid, scan_mode tree, tap re-trim, on the second slice's views
     - c83a10c
     - top
     - GDS, sign-off of ir, drc, electrical, slack and clocks
     - -224.5
     - -16,980
     - -158.4 (FF, 309 endpoints)
     - 0
     - 0 router violations; no deck marker beyond the stock classes in 601 windows
     - -
     - ``top_third_route.rst``
   * - top timing read path by path, constraints cut scan_in in func
     - 93d1022
     - top
     - sign-off's slack on the second route
     - -176.7
     - -14,620
     - -75.9 (FF, 218 endpoints)
     - -
     - -
     - -
     - ``top_timing_paths.rst``
   * - top, fourth route on the signed-off slice
     - 312a468
     - top
     - GDS, sign-off of slack, clocks, electrical, levels and ir
     - -215.5
     - -14,600
     - -141.7 (FF, 332 endpoints)
     - 0
     - 0 router violations; deck not run
     - -
     - ``top_third_route.rst``
   * - flat timing, fourth top route, scan inputs' cut accepted in func
     - 07a0a1a
     - top and slices
     - flat sta at SS and FF, func and shift
     - -279.4
     - -33,929
     - -152.0 (FF, 587 endpoints)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - slice, kit-update ECO on the updated kit
     - e293d2e
     - slice
     - GDS of the ECO, whole sign-off: FAIL on one routing marker
     - +3.5
     - 0
     - +1.5 (FF)
     - -
     - 1 router marker (corner spacing, M2), 0 in drc
     - 16,939 (cells 5,097, macros 11,842)
     - ``slice_kit_eco.rst``
   * - slice, kit-update ECO with a fresh-session routing check
     - 77040fa
     - slice
     - GDS of the ECO, whole sign-off: PASS
     - +3.5
     - 0
     - +1.5 (FF)
     - -
     - 0 router markers, 0 in drc
     - 16,939 (cells 5,097, macros 11,842)
     - ``slice_kit_eco.rst``
   * - top, fifth route: routed lag, resistance-aware repair, swap ECO
     - 2946e35
     - top
     - GDS, whole sign-off (FAIL)
     - -71.3
     - -245
     - -3.0 (FF, 2 endpoints); -71.0 in shift from ``rst_n``
     - 0
     - 0 beyond the stock classes
     - -
     - ``top_fifth_route.rst``
   * - flat timing, fifth top route
     - e75543a
     - top and slices
     - flat sta at SS and FF, func and shift
     - -112.3
     - -2,649
     - -56.2 (FF shift, ``rst_n``)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - top, routing ECO (capture bus chains, repair, held route) and swap ECO
     - 4fb96a5
     - top
     - GDS, whole sign-off (FAIL)
     - +2.1
     - 0
     - -1.7 (FF, 1 endpoint); -2.3 in shift from ``reg_rst_n``
     - -
     - 26 router markers on routed nets; 16 deck markers beyond the stock classes
     - -
     - ``top_eco_route.rst``
   * - flat timing, top after the routing and swap ECOs
     - 4fb96a5
     - top and slices
     - flat sta at SS and FF, func and shift
     - -39.8
     - -917
     - -1.7 (FF func); -2.3 (FF shift, ``reg_rst_n``)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - top, kit-update ECO on the routing and swap ECOs
     - 0f8637f
     - top
     - GDS of the ECO; sign-off of slack, electrical, clocks, frozen, routing, ir, goals and faults
     - -13.9
     - -16
     - +0.2 (FF); -1.7 in shift from ``reg_rst_n``
     - -
     - 26 router markers, those of the frozen top
     - -
     - ``top_kit_eco.rst``
   * - top, routing ECO (route of every net), swap ECO and fix stage
     - 12573a0
     - top
     - GDS, whole sign-off (PASS, 29 checks)
     - +6.9
     - 0
     - +2.3 (FF, func and shift)
     - 0 (global route of every net)
     - 0 router markers; no deck marker beyond the stock classes
     - -
     - ``top_eco_route.rst``
   * - flat timing, top after the fix stage
     - 12573a0
     - top and slices
     - flat sta at SS and FF, func and shift
     - -41.1
     - -945
     - +4.7 (SS func)
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - top, kit-update ECO on the fix stage's top (swaps)
     - 0ead7cf
     - top
     - GDS of the swaps; the fix stage on it in progress
     - -0.0 (own timing, updated rules)
     - -0
     - +2.6 (FF)
     - -
     - not judged
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, fix stage with the route of every net
     - deda095
     - top
     - GDS; sign-off of slack, electrical, clocks and frozen on the updated kit
     - met
     - 0
     - -12.1 (FF, 15 endpoints)
     - -
     - 0 router violations; fresh check 0 on the new nets
     - -
     - ``top_kit_eco.rst``
   * - top, frozen, ``signoff run --release``
     - 3455711
     - top
     - whole sign-off with the release bars (``top_v7_release``): SIGNOFF PASS, 30 checks
     - +6.9
     - 0
     - +2.3 (FF)
     - -
     - 0 router markers; no deck marker beyond the stock classes
     - -
     - ``top_eco_route.rst``
   * - top, kit-update ECO, swap round on the route of every net
     - a19eeeb
     - top
     - Vt swaps, 21 cells
     - +9.6 (own timing)
     - 0
     - -12.1 (FF)
     - -
     - nothing routed
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, second fix stage among held nets
     - a19eeeb
     - top
     - 18 repeaters and 23 hold cells routed among held nets; stopped after three attempts
     - -
     - -
     - -
     - -
     - 14, 12, 30 markers on routed nets (fresh checks)
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, plain route of the new nets
     - a19eeeb
     - top
     - stopped in the second pass (the first took 38 minutes)
     - -
     - -
     - -
     - -
     - 952 router violations after the first pass
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, second fix stage with margins and a route of every net, swap round
     - 9c04b5a
     - top
     - GDS; sign-off of slack and electrical (``top_eco_trim``)
     - -37.9 (1 endpoint)
     - -38
     - -19.2 (SS), -2.1 (FF)
     - -
     - 0 router violations; fresh check 0 after one re-route
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, last fix stage among held nets
     - 2bf62ec
     - top
     - GDS; whole sign-off on the updated kit (``top_eco``)
     - +2.5
     - 0
     - +3.0 (TT)
     - -
     - sign-off routing 0 markers (held route, nine attempts)
     - -
     - ``top_kit_eco.rst``
   * - flat timing after the kit update
     - 2bf62ec
     - top and slices
     - flat sta at SS and FF, func and shift, updated rules
     - -62.3
     - -1458
     - +3.5 (SS func)
     - -
     - -
     - -
     - ``top_kit_eco.rst``
   * - top, kit-update ECO, closing stage among held nets
     - 6bbd0b0
     - top
     - GDS; whole sign-off on the updated kit (``top_eco_close``), SIGNOFF PASS
     - +12.6
     - 0
     - +1.3 (TT)
     - -
     - sign-off routing 0 markers (held route, six attempts)
     - -
     - ``top_kit_eco.rst``
   * - flat timing after the closing stage
     - 6bbd0b0
     - top and slices
     - flat sta at SS and FF, func and shift, updated rules
     - -2.2
     - -3
     - +1.4 (SS func)
     - -
     - -
     - -
     - ``top_kit_eco.rst``, ``flat_timing.rst``
   * - top, kit-update ECO, swap round for flat timing
     - 6bbd0b0
     - top
     - GDS; whole sign-off on the updated kit with ``--release``
       (``top_eco_release``), SIGNOFF PASS; the first whole run
       (``top_eco_flat``) failed its fault on a full disk
     - +12.6
     - 0
     - +1.3 (TT)
     - -
     - sign-off routing 0 markers (swaps only)
     - -
     - ``top_kit_eco.rst``
   * - flat timing after the swap round
     - 6bbd0b0
     - top and slices
     - flat sta at SS and FF, func and shift, updated rules, all met
     - +7.0
     - 0
     - +1.4 (SS func)
     - -
     - -
     - -
     - ``top_kit_eco.rst``, ``flat_timing.rst``
   * - ``make signoff`` from a clean checkout, kept build folder
     - b5bb7c5
     - slice and top, both states
     - four whole sign-offs with ``--record`` (all SIGNOFF PASS), flat timing
       of both states, targets, scan shift; no stage built
     - -41.1 (flat at freeze); +6.9 (top), +12.6 (top, updated kit)
     - -
     - +1.3 (TT, top, updated kit)
     - -
     - sign-off routing 0 markers at both levels
     - -
     - ``clean_checkout_signoff.rst``
   * - rebuild from an empty build folder
     - b5bb7c5
     - slice
     - GDS and whole sign-off (SIGNOFF PASS); placement, final DEF and
       netlist equal to the kept ones byte for byte
     - +7.8
     - 0
     - +3.4 (FF)
     - -
     - sign-off routing 0 markers
     - -
     - ``clean_checkout_signoff.rst``
   * - top rebuilt from an empty build folder: routing ECO, swap ECO, fix
       stage, ``eco_flat``, ``eco_trim``, ``eco_block``, ``eco_flat_swap``
     - 3e5dc62
     - top
     - GDS and whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks)
     - +57.3
     - 0
     - +4.9 (FF)
     - -
     - deck passes, routing 0 markers
     - 295,281
     - ``top_rebuild.rst``
   * - flat timing at freeze, rebuilt top
     - 3e5dc62
     - slice and top
     - ``make flat-timing`` on both sign-offs: PASS in both modes at SS and FF
     - +8.5
     - 0
     - +0.4 (FF)
     - -
     - -
     - -
     - ``flat_timing.rst``, ``top_rebuild.rst``
   * - kit-update ECO of the rebuilt top: eight stages, ``kit_eco`` to
       ``kit_eco_flat``, six threads
     - 0fceaa5
     - top
     - GDS and whole sign-off on the updated kit with ``--record`` (SIGNOFF
       PASS, 31 checks); no banned instance
     - +6.0
     - 0
     - +3.2 (FF)
     - -
     - deck passes, routing 0 markers
     - 295,281
     - ``top_rebuild.rst``
   * - flat timing after the kit update, rebuilt top
     - 0fceaa5
     - slice and top
     - ``make flat-timing-eco`` on both sign-offs on the updated kit: PASS in
       both modes at SS and FF
     - +12.7
     - 0
     - +3.2 (FF)
     - -
     - -
     - -
     - ``flat_timing.rst``, ``top_rebuild.rst``
   * - first whole ``make signoff`` on the rebuild, ``--record``
     - cdd9dd1
     - slice and top
     - four sign-offs, flat timing and scripts: all PASS but the top's
       kit-update ECO, whose run the out-of-memory killer stopped beside two
       ``--release`` runs
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_rebuild.rst``
   * - ``signoff run --release``, rebuilt top at freeze
     - cdd9dd1
     - top
     - first try FAIL (``levels``, ``record``: started while the slice's
       sign-off folder was being written); again SIGNOFF PASS, 30 checks
     - +57.3
     - 0
     - +4.9 (FF)
     - -
     - deck passes
     - 295,281
     - ``top_rebuild.rst``
   * - ``signoff run --release``, rebuilt top after the kit update
     - cdd9dd1
     - top
     - SIGNOFF PASS, 32 checks, on the updated kit
     - +6.0
     - 0
     - +3.2 (FF)
     - -
     - deck passes
     - 295,281
     - ``top_rebuild.rst``
   * - second whole ``make signoff`` on the rebuild, ``--record``
     - cdd9dd1
     - slice and top
     - SIGNOFF PASS at both levels in both states; flat timing, targets and
       scan shift pass; record unchanged
     - +6.0
     - 0
     - +0.4 (FF, flat)
     - -
     - deck passes, routing 0 markers
     - 295,281
     - ``top_rebuild.rst``
