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

The routed top (768.48 x 384.24 um), as the make files of commit 3e5dc62
build it from an empty folder: its flow, routing ECO, swap ECO, fix stage
and four stages that close flat timing (`runs/top_rebuild.rst`). Eight slices
in two rows of four, with the
top's own registers, clock trunk and repair buffers in the 12 um channels and
10 um strips between them, the capture bus along the middle channel, and its
long nets on M6 and M7 over the slices. The slice below (177 x 177 um, flow of
commit 312a468 with its ECO) has its four line-store macros in two columns
along the west and east edges, facing the core, and the four 64x256 macros in
the south centre. Supply wiring is hidden in both pictures.

![routed line slice](doc/images/pcu_slice_routed.png)

## Since release 1.3

The top's RTL has changed after release 1.3, so the layouts and verdicts
below are those of the release's top, not of the top that the make files
build from this commit. The last top layout that finished and signed off
is release 1.3's, laid out from commit 3e5dc62, and it has the defect named
first below; no layout that carries the mend is signed off yet:

- The sequencer lost a beat that was accepted in the cycle after a write
  that clears `CTRL.ENABLE` (its sample never came out). Commit 85a168a
  mends it, the reference model processes every beat that the handshake
  takes, and the top bench sweeps the write across that cycle; the new test
  fails on the old sequencer and passes on the mended one
  (`runs/sequencer_enable.rst`). Release 1.3's top has the defect.
- The slice is unchanged. It was built again from an empty build folder on
  a new build machine (synthesis to its hand-off views in 8,100 s at four
  threads, its kit-update ECO in 1,437 s), and `make signoff-slice` and
  `make signoff-slice-eco` at commit d379546 gave SIGNOFF PASS (29 and 31
  checks) with every figure equal to `runs/signoff.csv` (setup +7.8 and
  +3.5 ps, hold +3.4 and +1.5 ps, 58.94 and 59.09 mW). The machine was
  then replaced again and the slice rebuilt from empty once more at commit
  8ece735: its kit-update ECO in 1,164 s, and both sign-offs SIGNOFF PASS
  (29 and 31 checks) with the same figures, and once more at 5887fa0
  (8,000 s to the views, the kit-update ECO and its views in 1,270 s, both
  sign-offs SIGNOFF PASS with the recorded figures).
- The top laid out from commit 85a168a by the make files, through its ECO
  stages, passed every sign-off check at freeze but `record` (commit
  293afe3, SIGNOFF FAIL with 29 passed: setup +7.8 ps against the +57.3 ps
  recorded for release 1.3's top; hold +6.5 ps, 482.94 mW, an estimate),
  and flat timing with sign-off's extraction missed setup at SS in `func`
  by 13.4 ps on 19 endpoints from `bf_valid` and `env_ready`
  (`runs/sequencer_enable.rst`). The flat timing's swap round had made 65
  hold swaps to RVT on those inputs' stems, judging setup in the top's own
  view, where the inputs' budgets count from a reference 51 ps earlier than
  flat timing's at SS. Since commit 5887fa0 every round that repairs hold
  for flat timing judges both checks as flat timing counts the inputs'
  budgets (`flow/pcu_top/flat_inputs.tcl`: maximum budgets 51 ps tighter,
  48 ps on the updated kit, and minimum budgets 10 ps early, since flat
  timing counted hold at FF at least 7.3 ps worse): the hold push, the flat
  timing's swap round, and on the updated kit the closing stage and its
  swap round. None of these stages has run in that form yet. The 10 ps are
  a margin, not a measured shift: on the new layout's base route the flat
  reference lies 83.0 ps later at SS and 39.8 ps later at FF than the
  top's own, so the earlier FF hold gap has a cause not yet known
  (`runs/sequencer_enable.rst`).
- That layout's build folder went with the build machine. The make files of
  5887fa0 are building it again from an empty folder: the slice came out
  with its recorded figures (`signoff run` on it and on its kit-update ECO:
  SIGNOFF PASS, 29 and 31 checks, `record` passed), and the top's flow
  reached detailed routing with the figures of the earlier build (global
  routing: -198.3 ps in the flow's mode, +10.1 ps hold). Until the top signs
  off in both states and passes flat timing in both, no release carries the
  mend.
- `make signoff` now also runs the four-state reset, the scan shift through
  all 68 chains and the targets on the routed databases of both levels in
  both states, each with a failing case built from the same databases
  (`make signoff-scripts`). It has not yet run whole in this form. Its
  checks have run on the routed slice of both states and on the routed top
  before its ECO stages, where they pass and their failing cases fail
  (`runs/sequencer_enable.rst`).
- CI holds the placed top to its floorplan and scan targets as it holds the
  slice (`make top-check-floorplan`, with twelve failing cases in
  `make top-check-floorplan-test`).

## Releases

Release 1.3 is the commit tagged `v1.3` (its message begins "Release 1.3").
It hands over the same databases as release 1.2, so its verdicts are those
below, and changes how they are built and checked:

- Each stage runs at the thread count that built its released database
  (slice 4, top flow 4, the frozen top's ECO stages 8, the slice's kit ECO
  4, the top's kit ECO 6), and that count is one of the stage's settings, so
  another count builds the stage again (`runs/thread_counts.rst`). A dry run
  of `make signoff` gives 137 command lines whose thread counts equal the
  released stages' logs, and builds no stage on the released build folder.
  The top's routing ECO, run again at its pinned count in a work area of
  its own, gave a database byte for byte equal to the released one.
- The four behaviours behind the mutants that sign-off's benches cannot
  catch are stated in the plan and checked by unit assertions
  (`make unit-assertions`), and each mutant fails its assertion
  (`make unit-assertions-test`, `runs/mutants.rst`).
- Records and documents say what was run and what it showed, and the
  benches and the reference model are locked (`signoff lock`).

The plain `make signoff`, with nothing on the command line, did not
rebuild release 1.3 from an empty build folder: its run ended in the
slice's detailed routing, with synthesis to placement byte for byte equal
to the release, and it was not started again at release 1.3
(`runs/thread_counts.rst`). The release's verdicts rest on the databases
that release 1.2 signed off.

Release 1.2 is the commit tagged `v1.2` (its message begins "Release 1.2").
It hands over both levels at frozen sign-off and after the kit update
(`make views`), as the committed make files build them from an empty build
folder (`runs/top_rebuild.rst`), with these verdicts of `signoff run`:

| level | at freeze | after the kit update |
|---|---|---|
| `pcu_slice` | SIGNOFF PASS (28 checks; with `--release` at release 1.1, on the same database) | SIGNOFF PASS (30 checks; with `--release` at release 1.1, on the same database) |
| `pcu_top` | SIGNOFF PASS (29 checks), also with `--release` (30 checks, `build/signoff/top_release` of the rebuild) | SIGNOFF PASS (31 checks with the record), also with `--release` (32 checks, `build/signoff/top_eco_release`) |

One `make SIGNOFF_RECORD=--record signoff` in the rebuild checkout at commit
cdd9dd1, whose design, flow and sign-off files are those of this commit,
ran whole from 18:48 to 21:31 on 28 December and printed `sign-off exit
codes: slice 0, top 0, on the updated kit slice 0 and top 0, project
scripts 0`, with SIGNOFF PASS at both levels in both states. Flat timing across both levels passes at SS and FF in both modes
in both states (worst setup +8.5 ps at freeze and +12.7 ps after the kit
update, worst hold +0.4 ps and +3.2 ps), and so do the project's own
scripts. So both levels are signed off in both states and closed in flat
timing. The slice's databases are byte for byte those that release 1.1
signed off, also with `--release`.

Release 1.1 (tag `v1.1`) handed over the same slice and a top that the make
files no longer build (the kept top): it signed off in both states, also
with `--release`, but missed flat timing at SS in `func` at freeze by 41.1
ps (paths from `env_ready`). Release 1.0 (tag `v1.0`) handed over the same
frozen state, and a top after the kit update that was not signed off (two
pins over the slew limit at SS) and missed flat timing by 62.3 ps; release
1.1 added two stages to the top's kit-update ECO that closed both
(`runs/top_kit_eco.rst`).

## Targets and results

Figures that rest on the SRAMs' typical-only timing views are estimates; that
covers every path into or out of an SRAM and the SRAMs' share of the power.
Both levels are signed off at freeze: `signoff run` judged the line slice's
routed and ECO'd layout whole (SIGNOFF PASS, 28 checks; rebuilt from an empty
folder byte for byte and signed off again, 29 with the record) and the top
that the make files build from an empty folder, after its routing ECO, swap
ECO, fix stage and four closing stages, whole (SIGNOFF PASS, 29 checks,
`build/signoff/top` of the rebuild, recorded in `runs/signoff.csv`). Flat
timing at freeze passes at SS and FF in both modes on that top. On the
updated kit the slice's kit-update ECO signs off (SIGNOFF PASS, 31 checks,
again byte for byte from empty). The kit-update ECO of the make files' top
signs off on the updated kit (SIGNOFF PASS, 31 checks, `build/signoff/top_eco`
of the rebuild, recorded in `runs/signoff.csv`), and flat timing after the
kit update passes on it. Release 1.1's kit-update top (the kept top, which
the make files no longer build) signed off too; its figures are in
`runs/top_kit_eco.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 640 Msamples/s (80 per slice) | 640 at the top, 80 per slice | sign-off bench, `+test=workload` of each level |
| latency | 50 cycles | 46 cycles | sign-off bench, `pcu_top_tb +test=workload` |
| slice size | about 27,000 cells | 28,727 synthesized, 38,345 placed after scan, tree and repair | slice sign-off, `runs/slice_clock_design.rst` |
| slice setup slack at SS, 1.0 GHz | 0 or better | +7.8 ps (estimate); +3.5 ps on the updated kit | slice sign-off; its kit-update ECO's sign-off |
| slice hold slack at FF | 0 or better | +3.4 ps; +1.5 ps on the updated kit | as above |
| slice clocks | 60 ps clock slew at TT, port registers within 50 ps | 31.4 ps; 31.2, 36.7 and 42.0 ps at SS, TT and FF | slice sign-off |
| slice starting utilization | 53% | 53.8% with scan flops at the floorplan (cells and macros over the core) | `make targets` |
| slice final utilization | none stated | 56.7% | `make targets` |
| slice power in the workload | none stated | 58.9 mW (estimate) | slice sign-off |
| static drop | 3% per rail: 1% in a slice, 2% in the top | slice 0.86% on VDD, 0.88% on VSS (0.89% on the updated kit); top 1.61% on VDD and 1.50% on VSS | sign-off ir of each level (top: the rebuilt top) |
| SLVT share | at most 28% of cells | slice 6.5% after its ECO; top 15.7% of its own cells at freeze (1,569 of 10,014) and 17.3% after the kit update (1,756 of 10,151); every target met in both | `make targets` on the rebuilt top; `make targets-top` on its kit ECO's last stage (`build/targets_eco`), `runs/top_rebuild.rst` |
| top outline | 2:1, channels at most 12 um | 768.48 x 384.24 um, vertical channels 12.0 um, horizontal 9.99 to 10.02 um | `make targets` |
| top setup and hold, slices by their views | 0 or better | func: setup +57.3 ps at SS (`cap_in[32]`), hold +4.9 ps at FF; shift: setup +465.6 ps, hold +4.9 ps | top sign-off of the rebuilt top (`build/signoff/top`, commit 3e5dc62), `runs/top_rebuild.rst` |
| top clocks | port registers within 50 ps, clock slew 60 ps at TT | 11.0, 7.9 and 14.1 ps at SS, TT and FF; clock slew 21.0 ps; mean port-register arrival 815.2 ps at SS | top sign-off (rebuilt top) |
| top deck, routing, lvs, power | no marker beyond a stock block's | deck passes (no class beyond the stock ones); routing: 0 markers; lvs passes; 483.0 mW with the slices (estimate) | top sign-off (rebuilt top) |
| top signal slew at SS | 320 ps | 0 pins over, worst 314.7 ps | top sign-off (rebuilt top) |
| flat setup and hold, both netlists | 0 or better | at freeze: met, setup +8.5 ps at SS (`func`, `cap_in[32]`) and +167.7 ps at FF, hold +26.4 ps at SS and +0.4 ps at FF in both modes, `shift` setup +465.6 and +728.4 ps. After the kit update: met, setup +12.7 ps at SS and +180.2 ps at FF, hold +27.9 ps at SS and +3.2 ps at FF in both modes, `shift` setup +451.2 and +719.1 ps. Release 1.1's kept top missed setup at SS at freeze by 41.1 ps | `make flat-timing` and `make flat-timing-eco` on the rebuilt top's and the slice's sign-offs (`build/flat`, `build/flat_eco` of the rebuild); `runs/flat_timing.rst` |
| top on the updated kit | 0 or better, no banned cell | setup +6.0 ps at SS (output `cap_out[18]`; +50.3 ps between registers), hold +15.1, +10.8 and +3.2 ps at SS, TT and FF (both modes); `shift` setup +451.2 ps; 0 pins over the slew limit (worst 314.7 ps); 0 banned instances (none found at freeze); SLVT 17.3% (1,756 of 10,151); drop 1.61% and 1.50%, port registers within 28.8, 20.4 and 15.3 ps at SS, TT and FF, clock slew 23.2 ps, 484.6 mW (estimate); against the frozen top 137 cells added, 187 resized, none moved or removed, 9,130 nets rerouted; every check passes | whole sign-off of the rebuilt top's kit ECO (`make signoff-top-eco SIGNOFF_RECORD=--record`, `build/signoff/top_eco`, commit 0fceaa5), `make top-kit-eco-count`, `make targets-top` on it, `runs/top_rebuild.rst` |
| coverage | 90% of lines and branches | 100% and 100% on the slice; passes on the top | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | slice 29 and 19, top 28 and 20 | sign-off mutants, `runs/mutants.rst` |

The slice figures come from its whole sign-off run on the layout built with the
flow of commit 312a468 and its ECO, and from the sign-off of its kit-update
ECO (commit 77040fa, `build/signoff/slice_eco_h1`); a rebuild from an empty
folder at commit b5bb7c5 made both again byte for byte and signed them off.
The top's figures at freeze come from the whole sign-off of the rebuilt top
(commit 3e5dc62, every ECO stage at eight threads, `runs/top_rebuild.rst`),
and the flat ones at freeze from that run's netlist and extraction with the
signed-off slice. The slice's bench, coverage and mutants hold from commit
0d79e96 onward, and the top's from commit f38c752 (`runs/sequencer_enable.rst`). The top's figures on the updated kit come from the whole sign-off
of the rebuilt top's kit-update ECO (`kit_eco_flat`, commit 0fceaa5, every
stage at six threads, `runs/top_rebuild.rst`), and the flat ones after the
kit update from that run's netlist and extraction with the slice's kit-ECO
sign-off. One whole `make signoff` at commit cdd9dd1 gave all of these
again (SIGNOFF PASS at both levels in both states, flat timing and the
project's scripts passed, the record unchanged; `runs/top_rebuild.rst`);
its first try had lost the top's kit-update sign-off to the out-of-memory
killer, with two `--release` runs beside it.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model, the RTL of both
levels, the two self-checking benches with coverage and mutants, the
constraints of both modes, both levels from RTL to GDS with scan chains, clock
trees, detailed routing and fill, the kit update (`eco/`,
`doc/kit_update.rst`) and the ECO of both levels on it, both signed off on
the updated kit, the hand-off views of both states (`make views`), flat
timing across the hierarchy at freeze and after the kit update on the top
that the make files build (met in both modes at SS and FF), and the
project's own checks: four-state reset and scan shift on the RTL and on both
levels' routed netlists, the floorplan and scan targets, utilization, SLVT
share and outline (`make targets`), the cell count by kind (`make
cell-kinds`), and the kit update's copy, check and banned-cell count. On the
top after its fix stage the gate-level reset (798 cycles) and scan shift (68
chains, 32,816 flops) pass, and `make targets` meets every target.

The line slice is signed off (SIGNOFF PASS, `runs/slice_clock_design.rst`),
and so is its kit-update ECO on the updated kit (SIGNOFF PASS,
`runs/slice_kit_eco.rst`): 97 Vt swaps and one buffer, no banned instance, and
a routing check in a fresh session that found and re-routed the one net whose
corner the held route had hidden.

The top is signed off at freeze (SIGNOFF PASS, 29 checks) as the make
files build it from an empty folder (`runs/top_rebuild.rst`). Its routing
ECO (`make top-eco-route`) chains the capture bus's repeaters along the
middle channel, upsizes drivers near the slew limit, shares the gather's
widest load-enable net (found by query under its synthesized gate) among
three buffers and routes every signal net again; the swap ECO and the fix
stage follow. Four stages then close flat timing at freeze, which the top's
own timing cannot see through the slices' models: Vt swaps with the core
inputs' budgets as flat timing counts them (`eco_flat`), one hold buffer off
the `env_ready` paths (`eco_trim`), a repeater at slice 0's slow `rst_n`
(`eco_block`), and Vt swaps that flat timing itself lists on paths short at
SS and FF (`eco_flat_swap`: 4 for setup, 34 for hold). Release 1.1's top
(`runs/top_eco_route.rst`) signed off too, but came from older placement
hooks and constraints and missed flat timing by 41.1 ps.

The slice's RTL is frozen at commit 0d79e96 and the top's at 85a168a (RTL
freeze in `doc/plan.rst`); release 1.3's top was laid out from 0d79e96. An
RTL change needs a reason from a report, a review or a failing test.

The top's kit-update ECO (`make top-kit-eco`, eight stages in
`eco/top_eco.mk`) signs off on the updated kit as the make files build it
(SIGNOFF PASS, 31 checks, `runs/top_rebuild.rst`): no banned instance was
found at freeze; then 11 drivers resized for slew; a fix stage with a route
of every net; a swap round; a second fix stage with margins (54 repeaters,
41 hold cells) and another route of every net; a swap round; a last fix
stage among held nets (13 repeaters); a closing stage among held nets (2
slew repeaters and 14 repeaters at slice inputs with slow edges); and a
swap round that judges the core inputs as flat timing does (125 swaps).
Against the frozen top: 137 cells added, 187 resized, none moved or
removed, 9,130 nets rerouted; logic, ports, pins, pin order, outline and
clock tree unchanged. The stages were written on release 1.1's kept top,
whose kit-update ECO signed off too, also with `--release`
(`runs/top_kit_eco.rst`).

Open:
- Runs beside one another: three top sign-offs at once exceed the machine's
  47 GB, and a top's run must not start while its slice's sign-off folder is
  being written (`runs/top_rebuild.rst`). `make signoff` runs its parts one
  after another, so it meets neither alone.
- Hold margins after the kit update are thin: +3.2 ps at FF at the top
  (`u_fanout_south/row_zone_end` into a scan input) and in flat timing;
  flat hold at freeze is +0.4 ps into slice 5's input registers.
- The ECO stages' own settings now go in settings files (`build/settings`,
  commit f3424b9, `make stage-settings-test`); those of stages built before
  were taken in once with the values that their logs show.
- Slice inputs with slow edges: the slice's Liberty views give each input
  one setup value whatever its slew, so the top's sign-off does not see what
  a slow edge costs inside the slice. On release 1.1's kept top after the kit update, 501 slice inputs
  stood over 300 ps at SS (138 over 600 ps); the closing stage gave a
  repeater to the 20 with under 250 ps of slack in the top's view, which
  left 459 over 300 ps (113 over 600 ps), and flat timing meets them; on
  the rebuilt top it gave 14 such repeaters, and flat timing meets the rest. The frozen top has such edges too, and its flat
  timing does not miss on them.
- `signoff run --release`: on the rebuilt top at freeze and after the kit
  update it passes (30 and 32 checks, `runs/top_rebuild.rst`); a first try
  at freeze failed `levels` and `record` because it started while the slice's
  sign-off folder that it reads was being written again. The frozen slice
  and its kit-update ECO passed it at release 1.1 (29 and 31 checks) on the
  same databases, and it was not run on them again.
- CI: release 1.3 (64fc31c) passed on a clean clone with an empty HOME in
  889 s with nothing else running (load average 3.4 at its end), within
  the 20 minutes and with every check of the earlier layout plus the unit
  assertions and their failing cases. Its lanes: slice placement 412 s,
  top placement 355 s and top checks 119 s on the critical path; the
  slice's bench, mutants and RTL checks 426 s; the top's bench and mutants
  489 s. On a loaded CI host the same steps have taken up to 2.3 times as
  long, so the 20 minutes hold while CI has the machine to itself.
  Commit 8ece735 passed on a clean clone with an empty HOME in 1,578 s,
  at nice 10 beside the slice's detailed routing at four threads (load
  average 7.9 at its end; slice placement 743 s, top placement 656 s, top
  checks 177 s); its time with the machine to itself was not measured.
  Earlier figures: release 1.0, as committed before these CI lines were written into
  the README, passed on a clean clone with an empty HOME in 715 s with
  nothing else running (load
  average 2.2 at its end; critical path: slice placement 274 s, top
  placement 257 s, top checks 163 s). Release 1.1 (4cef0b4), as committed
  before this line, passed in the same way in 1,018 s (load average 1.9 at
  its end), and its code (a0a8faa) in 1,069 s beside an eight-thread
  sign-off run. Commit b5bb7c5, with the content stamps, passed in 1,165 s
  beside a sign-off run and the rebuild from empty (load average 13 on 15
  cores), and a48b977 in 1,230 s beside the rebuild (load average 5 to 6). Commit de46ef6, with the stage-settings test, passed in 1,276 s beside the rebuilt top's six-thread kit-update ECO (load average 4 to 6 at its end). CI at the last two landings took 1,421 s and 1,455 s, over the 20 minutes; its critical path is the flow lane (slice placement, top placement, top checks), and the top's checks spent most of their time in the supply grid check of both nets in one session (242 s of ci-top for release 1.1). Commit 7dc80b9 checks each supply net in a session of its own and gives the bench lanes five and three threads: on a clean clone with an empty HOME, at nice 10 beside the frozen top's eight-thread sign-off (load average 12), it passed in 1,091 s, with ci-top at 110 s, the top's bench and mutants at 525 s (738 s for release 1.1) and the slice's at 229 s (499 s); slice placement took 614 s there against 412 s for release 1.1. Its time with the machine to itself was not measured. Earlier runs took 1,257 s (3c3f8c6)
  and 1,221 s (3455711), before the top's check sessions and the slice's
  timing views went side by side, and 1,508 s (c9e5f85) beside an
  eight-thread route. Since the same steps took up to 2.3 times as long with
  other runs on the machine, the 20 minutes hold only while CI has the
  machine to itself.
- The SDC limits no clock-path slew, so no project script reads it; sign-off's
  clocks check holds clock pins to 60 ps at TT.
- Four mutants survive sign-off's mutant check, none visible at a port
  (`runs/mutants.rst`). Sign-off's benches cannot carry the unit assertions
  that catch them: its design check refuses a bench that binds into the
  design, and its mutant runs simulate a flattened netlist. The project's
  own `make unit-assertions` checks the four behaviours instead.
- The plain `make signoff` has not run whole from an empty build folder
  since release 1.2 (`runs/thread_counts.rst`).
- Release 1.4 (hold-buffer, area and power recovery of the slice on the
  updated kit) has started with the hold buffers sorted by class
  (`runs/slice_hold_classes.rst`) and is deferred behind the sequencer's
  mend; nothing of it is built into the released states.
- The top laid out from commit 85a168a (the sequencer's mend) is not yet
  signed off in either state, nor closed in flat timing, and the plain
  `make signoff` has not run whole on it (see "Since release 1.3").
- `signoff/pending` is empty: no item of either level stands open there.

## Using it

The project needs the tools on this machine's PATH: `signoff` (the sign-off
command, which is the project's only sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA and
KLayout. `build/` holds every run; it may be a link to a cache folder. A
stage depends on the content of the committed files that it reads (stamps in
`build/stamps`) and on settings files that make rewrites only when their
text changes, so a fresh checkout over a kept build folder redoes only the
stages whose inputs changed. Each stage's thread count is among its
settings (`SLICE_THREADS`, `TOP_THREADS`, `TOP_ROUTE_THREADS`,
`TOP_ECO_THREADS`, `SLICE_KIT_ECO_THREADS`, `TOP_KIT_ECO_THREADS`), and the
defaults are the counts that built the released databases, or for the top's
detailed routing (eight) the databases under way from commit 85a168a: give
no count on the command line to rebuild them.

| command | what it does |
|---|---|
| `make ci` (the test command, run by `.ci/run`) | lock, design rules, benches, coverage and mutants of both levels; both levels through placement with the constraint, macro and supply checks, and the supply grid check's failing case; the floorplan and scan check of both levels and its failing cases; early sign-off of both levels; the reset, scan-shift and unit assertion simulations, the cell-kind count, the banned-cell count and the kit update check, each with its failing cases; three lanes on twelve threads, the top's four check sessions (its supply grid one net to a session) and the slice's three timing views side by side (889 s for release 1.3 on a clean clone with an empty HOME and nothing else running; earlier layouts, on eight threads with three top sessions: 1,018 s for release 1.1 and 715 s for release 1.0 with nothing else running; 1,069 s for commit a0a8faa beside an eight-thread sign-off run and 1,508 s for commit c9e5f85 beside an eight-thread route; each on a clean clone with an empty HOME) |
| `make signoff` | both levels from the sources to GDS, `signoff run` whole on each and on the kit-update ECO of each, then the project's scripts (`make signoff-scripts`): flat timing of both states, the four-state reset on the RTL, and on the routed databases of both levels in both states the gate-level reset, the scan shift through all 68 chains and the targets, each with its failing case built from the same databases |
| `make top-image-routed` | the routed top's picture in `doc/images/` |
| `make views` | hand-off views of both levels at frozen sign-off and after the kit-update ECO, in `build/views/frozen` and `build/views/eco`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of `func` and `shift`, and pin order (`make views-frozen` or `make views-eco` for one state) |
| `make bench` | sign-off's lock, design, bench, coverage and mutants on both levels |
| `make slice-final`, `make top-final` | the flow of a level to GDS, restarting from the stage that changed |
| `make slice-eco-final` | the slice's ECO of Vt swaps on its routed database, to GDS (the variant that signs off) |
| `make top-eco-route` | the top's routing ECO: the capture bus's repeater chains, upsized drivers, repair with new cells, and a route of every signal net from a new global route |
| `make top-eco-final` | the top's ECO of Vt swaps after its routing ECO (clock taps, slew, setup, hold), to GDS |
| `make top-eco-fix`, `make top-eco-fix-final` | the top's fix stage after the swap ECO: repeaters and hold cells where no swap mends, their nets routed among held ones with a fresh-session routing check after each attempt, to GDS |
| `make top-eco-flat`, `make top-eco-block`, `make top-eco-push`, `make top-eco-flat-swap` | the four stages after the fix stage (`runs/top_rebuild.rst`, `runs/sequencer_enable.rst`): Vt swaps with the core inputs' budgets as flat timing counts them; repeaters at slice inputs with slow edges; hold buffers taken off the input stems of paths short in that view, with hold cells at the endpoints that need them instead; and Vt swaps that flat timing itself lists, on paths short at SS and FF (the last is the variant that signs off) |
| `make top-eco-trim` | a variant outside the build: hold buffers off the paths that the flat swap round left short. It ran between the flat swap round and the slice-input repeaters on release 1.3's top (`v1.3`); on the top laid out from 85a168a no hold buffer passes its removal test and the stage stops with an error (`runs/sequencer_enable.rst`) |
| `make top-eco-close` | a closing stage on the fix stage with the kit ECO's closing settings, as a variant that neither the hand-off nor the kit ECO takes (run on the kept top of release 1.1, its nets did not route clean in ten attempts, `runs/flat_timing.rst`) |
| `make slice-kit-eco`, `make signoff-slice-eco` | the slice's ECO on the updated kit, and its sign-off (`signoff/pcu_slice_eco.toml`) |
| `make top-kit-eco`, `make signoff-top-eco` | the top's ECO on the updated kit in eight stages (swaps, `kit_eco`; a fix stage with a route of every net, `kit_eco_fix`; swaps, `kit_eco_swap`; a fix stage with margins and a route of every net, `kit_eco_refix`; swaps, `kit_eco_trim`; a fix stage among held nets, `kit_eco_final`; a closing stage among held nets, `kit_eco_close`; swaps for flat timing, `kit_eco_flat`, the variant that its sign-off reads), and its sign-off (`signoff/pcu_top_eco.toml`) |
| `make slice-views` | the slice's abstract LEF and one Liberty view per corner, each written in a session of its own, for the top |
| `make early` | `signoff run --early` on both placed levels |
| `make slice-check-floorplan`, `make top-check-floorplan` | a placed level and its flow settings against the floorplan and scan targets (utilization, keep-outs, pin sides, macro placement and orientation, chains, routing layers), each with a `-test` target that must fail on every bad input in `tests/cases/` |
| `make targets`, `make flat-timing`, `make flat-timing-eco` | the project's target scripts, flat timing at freeze and flat timing of the kit-update ECOs on the updated kit (each with a `-test` target that must fail on a bad input) |
| `make checks` | four-state reset, scan shift and unit assertion simulations with their failing cases |
| `make unit-assertions`, `make unit-assertions-test` | every bench run of both levels with the unit assertions bound into the RTL, and the four surviving mutants, each of which must fail its assertion |
| `make slice-hold-classes` | the kit-update slice's hold buffers by class, with hold slack with and without them and their share of power and area (`runs/slice_hold_classes.rst`) |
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
| `assertions/` | unit assertions, bound into the RTL by the project's own check |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list (empty now, so the file is absent) |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
