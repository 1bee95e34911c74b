=======================
Mutants on the RTL
=======================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run against each. Both levels pass the bars.
Four mutants survive, and none of them changes a value at a port. Assertions on
the units were written for the four behaviours that they break, and the runs
below show what those assertions can and cannot do inside sign-off.

Runs
====

Both levels were run at commit 6cd24e4 with ``assertions/pcu_unit_assertions.sv``
added after the existing files of ``bench.files`` in ``designs/pcu_slice.json`` and
``designs/pcu_top.json``. The RTL was not changed.

::

   signoff run signoff/pcu_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_slice
   signoff run signoff/pcu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top

The slice run printed these lines, and the top run the same for its own items:

::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           assertions/pcu_unit_assertions.sv:79 bind pcu_clock_gate,
           assertions/pcu_unit_assertions.sv:87 bind pcu_line_pair,
           assertions/pcu_unit_assertions.sv:97 bind pcu_mac_lane
   PASS  bench        12 of 12 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 165 s
           note: survivor 16 (all): rtl/pcu_clock_gate.sv:12: u_filter.gen_lane[8].u_lane.u_gate.reset stuck at 1 ...
           note: survivor 105 (control): rtl/pcu_line_pair.sv:34: u_line_store.g_pair[1].u_pair.g_slot[6].u_gate.reset stuck at 0
   SIGNOFF FAIL pcu_slice (not signed off): 4 passed; failed: design; ...

The draw did not move. At both levels the same mutants as before were not
caught (slice 3, 10, 16, 23, 24, 31, 105 and 108, top 3 and 7), and the same four
of them survived. The earlier figures are those of the previous record
(``build/signoff/mutants_slice`` at commit 4188e54, and ``build/signoff/fn_top`` on
the same RTL).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
     - mutants check
     - whole run
   * - ``pcu_slice``
     - before
     - 29 of 30 caught
     - 19 of 20 caught
     - 184 s
     -
   * - ``pcu_slice``
     - ``mut_slice``
     - 29 of 30 caught
     - 19 of 20 caught
     - 165 s
     - 166 s, ``SIGNOFF FAIL`` on design
   * - ``pcu_top``
     - before
     - 28 of 30 caught
     - 20 of 20 caught
     - 412 s
     -
   * - ``pcu_top``
     - ``mut_top``
     - 28 of 30 caught
     - 20 of 20 caught
     - 564 s
     - 567 s, ``SIGNOFF FAIL`` on design

Other jobs were running on the machine (load average about 5 at the start), so
the times compare only roughly.

Why the assertions catch nothing in sign-off
============================================

The mutant check simulates ``mutants/mutated.v``, which Yosys writes from the
flattened design. It holds one module for the level (``pcu_slice`` or
``pcu_top``) with generated net names, and no instance of ``pcu_clock_gate``,
``pcu_line_pair`` or ``pcu_mac_lane`` is left in it. A ``bind`` to those modules
therefore attaches to nothing in a mutant run. The repeated runs of the four
survivors with the assertion file compiled in end in ``BENCH PASS`` (slice 16
and 105 in ``test=reset`` and ``test=zones``, top 3 in ``test=reset_core``, top 7
in ``test=workload``). Assertions written inside the RTL would not help either,
because the mutants are drawn from the RTL as Yosys reads it, without assertions.

The design check also rejects a bench that binds into the design, as the lines
above show. With the file listed, both levels fail the design check that CI runs,
so the file is not listed in ``bench.files``. The two designs pass lock and
design again without it (``build/signoff/mut_slice_design`` and
``mut_top_design``).

The four survivors therefore stay as known gaps of the benches. An extra or a
missing load in a lane or a slot is overwritten before any output reads it,
because the first product of a filter restarts the accumulator and every slot is
written before the word that holds it is read. The lane enable of top 3 clears one
cycle late, while the reset holds the lane gate open anyway. The bars are met
without these four, and the project check ``make unit-assertions`` below catches
each of them.

Checks on the RTL
=================

The behaviours are stated in ``doc/plan.rst`` (Line store, MAC lanes and Resets),
and each assertion uses only the ports of its unit and the write buffer that the
plan names.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - mutant
     - change
     - stated behaviour
     - assertion
   * - slice 16
     - reset stuck at 1 in the gate of lane 8, so the lane is clocked every
       cycle
     - Out of reset a gate passes no clock edge in a cycle in which its enable
       and ``scan_en`` are low.
     - ``gate_closed_when_idle`` in ``pcu_clock_gate_assertions``
   * - slice 105
     - reset stuck at 0 in the gate of pair 1, slot 6, so the slot does not load
       during a reset
     - The core reset opens every slot gate, so each slot loads the input sample
       in every reset cycle.
     - ``slot_loads`` in ``pcu_line_slot_assertions``
   * - top 3
     - ``lane_enable`` of slice 5 keeps its value through a reset
     - The core reset clears the lane enable.
     - ``enable_cleared`` in ``pcu_mac_lane_assertions``
   * - top 7
     - ``write_valid`` inverted in the enable of pair 0, slot 6 of slice 1
     - A slot loads only on its own pulse-A write strobe.
     - ``slot_loads`` and ``slot_holds`` in ``pcu_line_slot_assertions``

Each change was first made in a copy of the RTL outside the repository,
through a parameter that applies it to the one instance that the mutant names.
The bench of the mutant's level was then built from that copy by the bench
check's Verilator command, once without and once with the assertion file, and
every run was started with ``+verilator+seed+1``. The same changes are now kept
as patches in ``tests/cases/`` (``mutant_slice16.patch``, ``mutant_slice105.patch``,
``mutant_top3.patch`` and ``mutant_top7.patch``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mutant
     - without the file
     - with the file
   * - slice 16
     - 9 of 9 runs pass
     - all 9 runs fail at 42 ns: ``gen_lane[8].u_lane.u_gate.u_assertions.gate_closed_when_idle:
       gated clock rose with enable, reset and test enable low``
   * - slice 105
     - 9 of 9 runs pass
     - ``reset`` and both ``random`` runs fail: ``g_pair[1].u_pair.u_assertions.g_slot[6].u_slot.slot_loads:
       slot did not take the sample on its write strobe or in reset``. The other
       six runs see only the power-up reset, in which the slot and the input
       register both hold zero.
   * - top 3
     - 12 of 12 runs pass
     - ``reset_core`` and ``reset_both`` fail: ``g_slice[5].u_slice.u_filter.gen_lane[0].u_lane.u_assertions.enable_cleared:
       lane enable high in the cycle after a reset cycle``
   * - top 7
     - 12 of 12 runs pass
     - all 12 runs fail: ``g_slice[1].u_slice.u_line_store.g_pair[0].u_pair.u_assertions.g_slot[6].u_slot.slot_loads``,
       since the slot misses the load on its strobe

On the unchanged RTL the sign-off bench check passed with the file at both levels
(slice 12 of 12 items, top 16 of 16), and so did coverage.

The first version of the write-buffer check declared the strobe inside a
generate loop and put both properties there. Verilator then reported slot 1's
property failing one cycle after slot 0's strobe, although slot 0 had loaded the
sample. The properties now sit in a module of their own, one instance a slot.

Project check
=============

``make unit-assertions`` runs ``scripts/unit_assertions.py``, which builds both
benches in Verilator (``--binary --timing``) from the RTL files of
``designs/pcu_slice.json`` and ``designs/pcu_top.json`` and the assertion file,
and makes every run of both bench lists with ``+verilator+seed+1`` and
``+period_ns=1``. A run passes when its last line is ``BENCH PASS`` and no
assertion or ``$error`` fired. A missing tool or file, a failed build, a time-out
or a missing run fails the check. ``make unit-assertions-test`` applies each
patch to a copy of the RTL under ``build/checks/unit_assertions_test`` and
requires every run that it makes to fail on the assertion that the first table
names.
The slice 16 case makes all nine slice runs, slice 105 makes ``test=reset``, and
both top cases make ``test=reset_core``. Both targets are in ``CHECKS_RTL``, so
the check lane of CI runs them.

The models are built at ``-O0``. At ``-O1`` the top's bench took 220 s to build
on three jobs, because its initial block becomes one coroutine of 130,000 lines
that alone took GCC 235 s. At ``-O0`` it builds in 35 s on three jobs, and the
runs take about five times as long. ``make unit-assertions`` builds the slice on one job and the
top on two, side by side, and each level then makes its runs on the same jobs.
``make unit-assertions-test`` runs its four cases three at a time, each on one
job. Both were run on the RTL of commit 87abeef, on a machine with a load average
below 2 and not in CI.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - target
     - wall time
     - result
   * - ``make unit-assertions``
     - 130 s (139 s in an earlier run)
     - ``UNIT-ASSERTIONS PASS 21 runs of pcu_slice, pcu_top``. The slice built in
       33 s and the top in 42 s, and the top's ``test=full_line`` run took 87 s.
   * - ``make unit-assertions-test``
     - 63 s (76 s in an earlier run)
     - Every case was rejected, slice 16 in 9 of 9 runs and the others in their
       one run. The top cases built in 58 s and 60 s on one job each.

The failing cases printed these lines, among others (times and log paths left out):

::

   UNIT-ASSERTIONS pcu_slice test=reset: FAIL [42000] dut.u_filter.gen_lane[8].u_lane.u_gate.u_assertions.gate_closed_when_idle: gated clock rose with enable, reset and test enable low
   UNIT-ASSERTIONS pcu_slice test=reset: FAIL [22806000] dut.u_line_store.g_pair[1].u_pair.u_assertions.g_slot[6].u_slot.slot_loads: slot did not take the sample on its write strobe or in reset
   UNIT-ASSERTIONS pcu_top test=reset_core: FAIL [19251000] dut.g_slice[5].u_slice.u_filter.gen_lane[0].u_lane.u_assertions.enable_cleared: lane enable high in the cycle after a reset cycle
   UNIT-ASSERTIONS pcu_top test=reset_core: FAIL [13847000] dut.g_slice[1].u_slice.u_line_store.g_pair[0].u_pair.u_assertions.g_slot[6].u_slot.slot_loads: slot did not take the sample on its write strobe or in reset

With every run of its level's bench list, the script failed each patched copy in
the runs listed under "with the file" above, and in no others. A copy with a syntax error, a
run name that no bench lists, a missing RTL file, a run time-out of 2 s and a
search path without Verilator each gave ``UNIT-ASSERTIONS FAIL``. With the check
in place, ``signoff lock`` passed and the slice's lock and design checks passed
(``build/signoff/ua_design``, design 14 of 14 items), since the assertion file is
still not in ``bench.files``.

Gate-level simulation
=====================

No bind target exists in the netlists. Each of these holds a single module,
``pcu_slice`` or ``pcu_top``:

- ``pcu_slice/results/asap7/pcu_slice/eco/6_final.v``
- ``pcu_slice/results/asap7/pcu_slice/base/1_2_yosys.v`` (there is no ``1_synth.v``)
- ``pcu_top/results/asap7/pcu_top/eco_flat_swap/6_final.v``

The gate-level bench of the slice's final netlist was built by the command that
gate-level simulation had written beside its log, with the assertion file added
and a scratch object folder. It built in 46 s, the generated model holds no
assertion instance, and its ``test=reset`` run with ``+verilator+rand+reset+2``
ended in ``BENCH PASS``, as the original did.

Not run
=======

Only that one gate-level run was made with the file. The top's gate-level bench
was not built with it, and no full gate-level check was run.
