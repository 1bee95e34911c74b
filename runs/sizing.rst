===================================
Slice size at the first synthesis
===================================

``LANES`` is the one sizing parameter of the slice. The full slice RTL at commit
36b13ca was synthesized with the slice's ORFS settings of that commit
(``flow/pcu_slice/config.mk``: slow-corner mapping, LVT, RVT and SLVT, no adder
map, ``-noabc`` before ABC's speed script) twice, with ``LANES`` at 8 and at 10.
The only difference was the value in a run-time copy of ``rtl/pcu_pkg.sv`` under
``build/sizing/``. Counts are from ``synth_stat.txt``; standard cells exclude
the eight SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - standard cells
     - flip-flops
     - clock gates
     - SLVT cells
     - cell area (um2, with macros)
   * - 8
     - 25,194
     - 3,423
     - 32
     - 4,734 (18.8%)
     - 14,977
   * - 10
     - 28,749
     - 3,933
     - 35
     - 5,089 (17.7%)
     - 15,491

The plan's target is 27,000 cells per slice. ``LANES = 10`` is 1,749 cells over it
and ``LANES = 8`` is 1,806 under it, so 10 is the nearer and stays, with 120 taps
per filter. A lane costs about 1,780 cells, so no setting lands closer, and function
was neither padded nor cut to close the gap. ``LANES = 12`` was not synthesized,
since it can only move further away.

These are first-synthesis counts, before scan replacement, the clock tree and
repair.
