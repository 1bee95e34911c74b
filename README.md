# Mealybug-PCU

Mealybug-PCU is the chirp-coded contrast pulse compressor of an ultrasound
receiver. It takes eight beamformed lines of 16-bit RF at 40 MS/s, forms the sum
(second harmonic) and difference (fundamental) of each pulse-inversion pair,
cancels the residual linear leakage in the harmonic stream with one fitted scale
per depth zone, and compresses each stream with its own 120-tap mismatched filter.
It is built on ASAP7 at 1.0 GHz as eight hardened line slices (`pcu_slice`, eight
SRAM macros each) in a top level (`pcu_top`) that frames the lines, paces the
input, loads the coefficients, gathers the results and holds the register port.

![routed top](doc/images/pcu_top_routed.png)

The routed top (768.48 x 384.24 um, flow of commit 489ca8f): eight slices in
two rows of four, with the top's own registers, clock trunk and repair buffers
in the 12 um channels and 10 um strips between them. The slice below (177
x 177 um, flow of commit c34520a) has its four line-store macros in two
columns along the west and east edges, facing the core, and the four 64x256
macros in the south centre. Supply wiring is hidden in both pictures.

![routed line slice](doc/images/pcu_slice_routed.png)

## Targets and results

Figures that rest on the SRAMs' typical-only timing views are estimates; that
covers every path into or out of an SRAM and the SRAMs' share of the power.
Nothing is signed off yet. Both levels have been routed and judged whole by
`signoff run`, and both end in SIGNOFF OPEN with every miss on the pending list:
the slice with 26 checks passed and its slack, clocks and electrical open, the
top with 23 passed and its ir, drc, slack, clocks, electrical and levels open.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 640 Msamples/s (80 per slice) | 640 at the top, 80 per slice | sign-off bench, `+test=workload` of each level |
| latency | 50 cycles | 46 cycles | sign-off bench, `pcu_top_tb +test=workload` |
| slice size | about 27,000 cells | 28,727 synthesized, 40,193 placed after scan, tree and repair | slice sign-off, `runs/slice_second_signoff.rst` |
| slice setup slack at SS, 1.0 GHz | 0 or better | -2.3 ps, one input path (miss, estimate) | slice sign-off |
| slice hold slack at FF | 0 or better | -15.8 ps on 12 input paths (miss) | slice sign-off |
| slice clocks | 60 ps clock slew at TT, port registers within 50 ps | 156.8 ps on 15 pins, 71.5 ps (misses) | slice sign-off |
| slice starting utilization | 53% | 53.8% with scan flops at the floorplan (cells and macros over the core) | `make targets` |
| slice final utilization | none stated | 57.2% | `make targets` |
| slice power in the workload | none stated | 58.7 mW, 46.6 mW of it SRAMs (estimate) | slice sign-off |
| static drop | 3% per rail: 1% in a slice, 2% in the top | slice 0.85%; top 28.0% on VDD, 27.5% on VSS in one cell row (miss) | sign-off ir of each level |
| SLVT share | at most 28% of cells | slice 5.4%, top 16.1% of its own cells, both routed | `make targets` |
| top outline | 2:1, channels at most 12 um | 768.48 x 384.24 um, vertical channels 12.0 um, horizontal 9.99 to 10.02 um | `make targets` |
| top setup and hold, slices by their views | 0 or better | setup -243.6 ps at SS and hold -76 ps at FF in func, hold -158 ps at SS from `rst_n` in shift (misses) | top sign-off, `runs/top_second_route.rst` |
| flat setup and hold, both netlists | 0 or better | setup -301.3 ps at SS, hold -146.6 ps at FF (misses) | `make flat-timing`, `runs/flat_timing.rst` |
| coverage | 90% of lines and branches | 100% and 100% on the slice; passes on the top | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | slice 29 and 19, top 28 and 20 | sign-off mutants, `runs/mutants.rst` |

The slice figures come from its whole sign-off run on the layout built with the
flow of commit c34520a, the top's from its run on the layout built with the
flow of commit 489ca8f, and the benches, coverage and mutants from commit
0d79e96 onward.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model, the RTL of both
levels, the two self-checking benches with coverage and mutants, the
constraints of both modes, both levels from RTL to GDS with scan chains, clock
trees, detailed routing and fill, the hand-off views (`make views`), a flat
timing run across the hierarchy, and the project's own checks: four-state reset
and scan shift on the RTL and on both levels' routed netlists (all 68 chains
of the top with the slice netlist linked in, 32,816 flops), the floorplan and
scan targets, utilization, SLVT share and outline (`make targets`).

The RTL of both levels is frozen at commit 0d79e96 (RTL freeze in
`doc/plan.rst`). From there on an RTL change needs a reason from a report, a
review or a failing test.

Open, each in `signoff/pending` with its figure and cause:
- Slice: hold -15.8 ps at FF and setup -2.3 ps at SS on input paths, clock
  slew 156.8 ps and port-register skew 71.5 ps, both from one level-3 clock
  net that runs 107 um, and 11 signal pins over the slew limit
  (`runs/slice_second_signoff.rst`).
- Top: drop of 28% in the one cell row that the slices' macro grid halo cuts
  off; 1,459 deck markers in the grid's via stacks from M5 to M8; 358 pins
  over the slew limit behind the unbuffered `scan_mode` port;
  setup -243.6 ps and hold -76 ps; one clock tap 85 ps late
  (`runs/top_second_route.rst`). The top's own clock trunk
  (`runs/top_clock_trunk.rst`) keeps the rest of its registers within about
  60 ps of each other and level with the slices' registers.
- Flat timing fails at both corners (`runs/flat_timing.rst`).
- The top's `levels` check cannot pass while the slice is open.
- No ECO stage has run on a routed level yet.
- The SDC limits no clock-path slew, so no project script reads it; sign-off's
  clocks check holds clock pins to 60 ps at TT.
- Four mutants survive, none visible at a port (`runs/mutants.rst`).

## Using it

The project needs the tools on this machine's PATH: `signoff` (the sign-off
command, which is the project's only sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA and
KLayout. `build/` holds every run; it may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` (the test command, run by `.ci/run`) | lock, design rules, benches, coverage and mutants of both levels; the slice through placement with the constraint, macro and supply checks; the floorplan check and its failing case; early sign-off of both levels; the reset and scan-shift simulations with their failing cases |
| `make signoff` | both levels from the sources to GDS, `signoff run` whole on each, then flat timing, `make targets` and the top's scan shift |
| `make top-image-routed` | the routed top's picture in `doc/images/` |
| `make views` | hand-off views of both levels in `build/views`: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make bench` | sign-off's lock, design, bench, coverage and mutants on both levels |
| `make slice-final`, `make top-final` | the flow of a level to GDS, restarting from the stage that changed |
| `make slice-views` | the slice's abstract LEF and one Liberty view per corner, each written in a session of its own, for the top |
| `make early` | `signoff run --early` on both placed levels |
| `make targets`, `make flat-timing` | the project's target scripts and flat timing (each with a `-test` target that must fail on a bad input) |
| `make checks` | four-state reset and scan shift simulations with their failing cases |
| `make bump-sources` | the top's supply feed points for sign-off's drop analysis (`signoff/pcu_top.bumps.toml`, generated) |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | hand-written SystemVerilog, one module per file |
| `sim/` | plain simulation models of the two SRAM macros and the clock gate |
| `tb/` | the slice and top benches and the reference model (`tb/model/`) |
| `constraints/` | SDC of each level, modes `func`, `shift` and the flow's own |
| `flow/` | ORFS configuration and Tcl hooks of each level, shared scripts in `flow/common/` |
| `scripts/`, `tests/` | the project's own checks and their cases |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
