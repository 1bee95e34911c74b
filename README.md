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

The routed top (768.48 x 384.24 um, fifth route with its routing ECO, which
routes every net again, its swap ECO and its fix stage, flow of commit
12573a0): eight slices in two rows of four, with the
top's own registers, clock trunk and repair buffers in the 12 um channels and
10 um strips between them, the capture bus along the middle channel, and its
long nets on M6 and M7 over the slices. The slice below (177 x 177 um, flow of
commit 312a468 with its ECO) has its four line-store macros in two columns
along the west and east edges, facing the core, and the four 64x256 macros in
the south centre. Supply wiring is hidden in both pictures.

![routed line slice](doc/images/pcu_slice_routed.png)

## Releases

Release 1.1 is the commit tagged `v1.1` (its message begins "Release 1.1").
It hands over both levels at frozen sign-off and after the kit update
(`make views`), with these verdicts of `signoff run`:

| level | at freeze | after the kit update |
|---|---|---|
| `pcu_slice` | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` |
| `pcu_top` | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, also with `--release` (32 checks with the record, `build/signoff/top_eco_release`) |

Flat timing across both levels passes at SS and FF in both modes after the
kit update (worst setup +7.0 ps, worst hold +1.4 ps) and misses setup at SS
in `func` at freeze (-41.1 ps, paths from `env_ready`). So both levels are
signed off in both states; flat timing is met after the kit update and open
at freeze, listed below with its cause.

Release 1.0 (tag `v1.0`) handed over the same frozen state, and a top after
the kit update that was not signed off (two pins over the slew limit at SS)
and missed flat timing by 62.3 ps. Release 1.1 adds two stages to the top's
kit-update ECO that close both (`runs/top_kit_eco.rst`).

## Targets and results

Figures that rest on the SRAMs' typical-only timing views are estimates; that
covers every path into or out of an SRAM and the SRAMs' share of the power.
Both levels are signed off at freeze: `signoff run` judged the line slice's
routed and ECO'd layout whole (SIGNOFF PASS, 28 checks) and the top's fifth
route after its routing ECO, swap ECO and fix stage whole (SIGNOFF PASS,
29 checks, `build/signoff/top_v7`, recorded in `runs/signoff.csv`). On the
updated kit the slice's kit-update ECO signs off (SIGNOFF PASS, 31 checks),
and so does the top's after its closing stage and swap round (SIGNOFF PASS
with `--release`, 32 checks with the record, `build/signoff/top_eco_release`; its figures are
recorded in `runs/signoff.csv` by the first whole run on the same database,
`build/signoff/top_eco_flat`).
Flat timing across both levels passes after the kit update and misses setup
at SS in `func` at freeze, by 41.1 ps (paths from `env_ready`).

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
| static drop | 3% per rail: 1% in a slice, 2% in the top | slice 0.86% on VDD, 0.88% on VSS (0.89% on the updated kit); top 1.61% on VDD and 1.50% on VSS | sign-off ir of each level (top: `top_v7`) |
| SLVT share | at most 28% of cells | slice 6.5% after its ECO, top 16.4% of its own cells (1,799 of 10,994); after the kit update 16.3% (1,828 of 11,231) | `make targets` on the fix stage's top; `make targets-top` on the kit ECO's swap round (`build/targets_eco`) |
| top outline | 2:1, channels at most 12 um | 768.48 x 384.24 um, vertical channels 12.0 um, horizontal 9.99 to 10.02 um | `make targets` |
| top setup and hold, slices by their views | 0 or better | func: setup +6.9 ps at SS, hold +2.3 ps at FF; shift: setup +410.4 ps, hold +2.3 ps | top sign-off after the routing ECO, swap ECO and fix stage (`build/signoff/top_v7`), `runs/top_eco_route.rst` |
| top clocks | port registers within 50 ps, clock slew 60 ps at TT | 13.9, 10.1 and 16.3 ps at SS, TT and FF; clock slew 26.0 ps; insertion 817.8 ps | top sign-off (`top_v7`) |
| top deck, routing, lvs, power | no marker beyond a stock block's | deck: none beyond the stock classes (985,487 stock markers in 601 of 3,003 windows); routing: 0 markers; lvs passes; 484.3 mW with the slices (estimate) | top sign-off (`top_v7`) |
| top signal slew at SS | 320 ps | 0 pins over, worst 314.9 ps | top sign-off (`top_v7`) |
| flat setup and hold, both netlists | 0 or better | after the kit update: met, setup +7.0 ps at SS (`func`, `cap_in[46]`) and +175.6 ps at FF, hold +1.4 ps at SS and +5.2 ps at FF, `shift` setup +397.9 and +688.8 ps. At freeze: SS `func` setup -41.1 ps (54 endpoints from `env_ready`, miss); hold +4.7 ps at SS and +2.3 ps at FF in both modes; SS `shift` setup +410.4 ps, FF setup met in both modes | `make flat-timing-eco` on `top_eco_flat` and `slice_eco_release` (`build/flat_eco_flat`); `make flat-timing` on the top's sign-off (`top_v7`) and the slice's; `runs/flat_timing.rst` |
| top on the updated kit | 0 or better, no banned cell | setup +12.6 ps at SS (output `cap_out[18]`; +33.6 ps between registers), hold +1.4, +1.3 and +5.2 ps at SS, TT and FF (both modes); 0 pins over the slew limit; 0 banned instances after 29 SLVT flops went to LVT; SLVT 16.3% (1,828 of 11,231); drop 1.61%, port registers within 30.4 ps, insertion 833 ps at SS, clock slew 24.7 ps, 485.8 mW (estimate); against the frozen top 237 cells added, 128 resized, 4 moved, none removed, 9,004 nets rerouted; every check passes | whole sign-off of the kit ECO's swap round with `--release` (`build/signoff/top_eco_release`; recorded in `runs/signoff.csv` by `top_eco_flat`), `make top-kit-eco-count`, `make targets-top` on it, `runs/top_kit_eco.rst` |
| coverage | 90% of lines and branches | 100% and 100% on the slice; passes on the top | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | slice 29 and 19, top 28 and 20 | sign-off mutants, `runs/mutants.rst` |

The slice figures come from its whole sign-off run on the layout built with the
flow of commit 312a468 and its ECO, and from the sign-off of its kit-update
ECO (commit 77040fa, `build/signoff/slice_eco_h1`). The top's come from the
whole sign-off of its fifth route after the routing ECO, the swap ECO and the
fix stage (flow of commit 12573a0, `build/signoff/top_v7`, recorded in
`runs/signoff.csv`), and the benches, coverage and mutants from commit 0d79e96
onward. The flat timing figures at freeze are from that top with the
signed-off slice. The top's figures on the updated kit come from the whole
sign-off of its kit ECO's swap round with `--release` (`kit_eco_flat`,
flow of commit 6bbd0b0, `build/signoff/top_eco_release`; recorded in
`runs/signoff.csv` by the first whole run on the same database), and the flat ones after the kit update from the same
database's first whole run (`build/signoff/top_eco_flat`) with the slice's
kit-update ECO. `make signoff SIGNOFF_RECORD=--record` then ran whole
from a clean checkout of commit b5bb7c5 on this machine's build folder
(`runs/clean_checkout_signoff.rst`): SIGNOFF PASS on all four (slice and
top at freeze, both after the kit update), flat timing after the kit update,
`make targets` and the top's scan shift pass, flat timing at freeze fails
as above, and every recorded figure equalled the one already in
`runs/signoff.csv`. That run built no stage: make judges stages by the
content of their inputs, and the build folder's results were taken in when
that came in, which states and does not check that they are what the
committed scripts make. A rebuild from an empty build folder, started beside
it, made the slice again byte for byte and signed it off (SIGNOFF PASS).
Its top equals the kept one through the floorplan and differs from
placement on, at four threads and at the six that the kept top ran at: the
kept placement is older than the commits of later changes to its placement
hooks and constraints; so the top
that signs off is not what the committed make files rebuild from empty, and
the rebuilt top, its ECOs and both kit-update ECOs have not been closed or
signed off.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model, the RTL of both
levels, the two self-checking benches with coverage and mutants, the
constraints of both modes, both levels from RTL to GDS with scan chains, clock
trees, detailed routing and fill, the kit update (`eco/`,
`doc/kit_update.rst`) and the ECO of both levels on it, both signed off on
the updated kit, the hand-off views of both states (`make views`), flat
timing across the hierarchy after the kit update (met in both modes at SS
and FF), and the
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

The top is signed off at freeze (SIGNOFF PASS, 29 checks, and with
`--release` 30, `runs/top_eco_route.rst`). Its
routing ECO (`make top-eco-route`) takes the capture bus's repeaters out of
the edge strips and chains them along the middle channel, upsizes 217 drivers
that the extraction put near the slew limit, shares the gather's load enable
among three buffers and puts hold cells on both reset pins; it then routes
every signal net again from a resistance-aware global route, which converged
to no violation in 64 minutes at eight threads. The swap ECO (`make top-eco`)
trims the clock taps and swaps Vt for slew, setup and hold, and the fix stage
(`make top-eco-fix`) adds ten repeaters and seven hold cells where no swap
mends, routing only their nets with a fresh-session check after each
attempt. From the held route of the last session this took setup at SS in
`func` from +2.1 to +6.9 ps, hold at FF from -1.7 to +2.3 ps, slew pins from 2
to 0, and routing and deck markers from 26 and 16 to none.

The RTL of both levels is frozen at commit 0d79e96 (RTL freeze in
`doc/plan.rst`). From there on an RTL change needs a reason from a report, a
review or a failing test.

The top's kit-update ECO (`make top-kit-eco`, `runs/top_kit_eco.rst`) signs
off on the updated kit (SIGNOFF PASS, also with `--release`). It took eight stages: Vt
swaps (29 banned SLVT flops to LVT, 0 banned left); a fix stage whose held
route failed six attempts, so it routes every net again; a swap round; a
second fix stage with margins (55 repeaters, 102 hold cells) and another
route of every net; a swap round; a last fix stage among held nets (14
repeaters, 22 hold cells); a closing stage among held nets (3 slew
repeaters, 20 repeaters at slice inputs with slow edges and little slack,
4 load-enable buffers moved to their loads, routed clean in six attempts);
and a swap round that judges the core inputs as flat timing does (12 SLVT
swaps on three capture-bus inputs). Against the frozen top: 237 cells added, 128 resized, 4 moved, none removed, 9,004 nets rerouted, logic, ports, pins, pin order, outline and clock tree unchanged.

Open:
- A rebuild of every result from an empty build folder has reached the
  top's routing ECO (the slice came out equal to the kept one and signs
  off). The rebuilt top differs from the kept one from placement on (the
  kept placement is older than the commits of later changes to its
  placement hooks and constraints; the thread count does not change the
  placement), so it is a new layout that its ECO stages must close
  afresh; neither it nor the kit-update ECOs built on it have been closed
  or signed off. Until they are, the kept results stand as taken in
  (`runs/clean_checkout_signoff.rst` lists what is known against them:
  stages built before later, default-off options of their scripts, the kit
  ECO's stages at three, four and eight threads, and the kit ECO's sixth
  stage, `kit_eco_final`, whose attempts 7 to 9 ran with the stage's
  commands by hand).
- Reading the recipes of a whole-chain build of the top's kit ECO found
  that make would have handed the later fix stages' settings to the
  earlier ones; they are private to their stage since commit b5bb7c5. The
  ECO stages' own settings (margins, cells, targets: both levels, both
  states, all but the top kit ECO's first stage) are make variables outside
  any settings file, so a change of one does not make its stage run again.
- Flat timing at freeze misses setup at SS in `func` (`build/flat_v7`) by
  41.1 ps on 54 endpoints, all from `env_ready` into `u_gather`: the top's
  own sign-off meets them (+6.9 ps worst), since it counts the 500 ps input
  budget from the mean register arrival of the top alone (817.8 ps at SS),
  where the flat run takes the mean over the slices' registers as well
  (917.6 ps); and their path runs through the gather's load-enable buffers,
  which stand 47 um from their driver and loads since placement. The
  kit-update ECO's last two stages mend both after the kit update. Three
  attempts at freeze have not closed it: the routing ECO (-39.8 ps), the fix
  stage (-41.1 ps) and a closing stage on the frozen top with the kit ECO's
  settings (`make top-eco-close`), whose nets did not route clean in ten
  attempts (8 markers on routed nets at the last); timed flat with the
  flow's extraction, that unclean database missed by 2.7 ps on two
  endpoints (`runs/flat_timing.rst`). The frozen top that signs off, and
  that the kit-update ECO starts from, stays as it was, so the frozen state
  is signed off at both levels but not closed in flat timing.
- Slice inputs with slow edges: the slice's Liberty views give each input
  one setup value whatever its slew, so the top's sign-off does not see what
  a slow edge costs inside the slice. After the kit update 501 slice inputs
  stood over 300 ps at SS (138 over 600 ps); the closing stage gave a
  repeater to the 20 with under 250 ps of slack in the top's view, which
  left 459 over 300 ps (113 over 600 ps), and flat timing meets them. The frozen top has such edges too, and its flat
  timing does not miss on them.
- `signoff run --release`: the frozen slice, the frozen top and the slice's
  kit-update ECO pass it (`build/signoff/slice_release`, SIGNOFF PASS, 29
  checks; `build/signoff/top_v7_release`, SIGNOFF PASS, 30 checks, on the
  same database and configuration as `top_v7`;
  `build/signoff/slice_eco_release`, SIGNOFF PASS, 31 checks). The top's
  kit-update ECO passes it too (`build/signoff/top_eco_release`, SIGNOFF
  PASS, 32 checks; sign-off refuses `--record` beside `--release`, so the
  record comes from the run before it, `build/signoff/top_eco_flat`).
- CI: release 1.0, as committed before these CI lines were written into
  the README, passed on a clean clone with an empty HOME in 715 s with
  nothing else running (load
  average 2.2 at its end; critical path: slice placement 274 s, top
  placement 257 s, top checks 163 s). Release 1.1 (4cef0b4), as committed
  before this line, passed in the same way in 1,018 s (load average 1.9 at
  its end), and its code (a0a8faa) in 1,069 s beside an eight-thread
  sign-off run. Commit b5bb7c5, with the content stamps, passed in 1,165 s
  beside a sign-off run and the rebuild from empty (load average 13 on 15
  cores), and a48b977 in 1,230 s beside the rebuild (load average 5 to 6). Earlier runs took 1,257 s (3c3f8c6)
  and 1,221 s (3455711), before the top's check sessions and the slice's
  timing views went side by side, and 1,508 s (c9e5f85) beside an
  eight-thread route. Since the same steps took up to 2.3 times as long with
  other runs on the machine, the 20 minutes hold only while CI has the
  machine to itself.
- The SDC limits no clock-path slew, so no project script reads it; sign-off's
  clocks check holds clock pins to 60 ps at TT.
- Four mutants survive, none visible at a port (`runs/mutants.rst`).

## Using it

The project needs the tools on this machine's PATH: `signoff` (the sign-off
command, which is the project's only sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA and
KLayout. `build/` holds every run; it may be a link to a cache folder. A
stage depends on the content of the committed files that it reads (stamps in
`build/stamps`) and on settings files that make rewrites only when their
text changes, so a fresh checkout over a kept build folder redoes only the
stages whose inputs changed.

| command | what it does |
|---|---|
| `make ci` (the test command, run by `.ci/run`) | lock, design rules, benches, coverage and mutants of both levels; both levels through placement with the constraint, macro and supply checks; the floorplan check and its failing case; early sign-off of both levels; the reset and scan-shift simulations, the cell-kind count, the banned-cell count and the kit update check, each with its failing cases; three lanes on eight threads, the top's three check sessions and the slice's three timing views side by side (1,018 s for release 1.1 and 715 s for release 1.0 with nothing else running; 1,069 s for commit a0a8faa beside an eight-thread sign-off run and 1,508 s for commit c9e5f85 beside an eight-thread route; each on a clean clone with an empty HOME) |
| `make signoff` | both levels from the sources to GDS, `signoff run` whole on each and on the kit-update ECO of each, then flat timing of both states, `make targets` and the top's scan shift |
| `make top-image-routed` | the routed top's picture in `doc/images/` |
| `make views` | hand-off views of both levels at frozen sign-off and after the kit-update ECO, in `build/views/frozen` and `build/views/eco`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of `func` and `shift`, and pin order (`make views-frozen` or `make views-eco` for one state) |
| `make bench` | sign-off's lock, design, bench, coverage and mutants on both levels |
| `make slice-final`, `make top-final` | the flow of a level to GDS, restarting from the stage that changed |
| `make slice-eco-final` | the slice's ECO of Vt swaps on its routed database, to GDS (the variant that signs off) |
| `make top-eco-route` | the top's routing ECO: the capture bus's repeater chains, upsized drivers, repair with new cells, and a route of every signal net from a new global route |
| `make top-eco-final` | the top's ECO of Vt swaps after its routing ECO (clock taps, slew, setup, hold), to GDS |
| `make top-eco-fix`, `make top-eco-fix-final` | the top's fix stage after the swap ECO: repeaters and hold cells where no swap mends, their nets routed among held ones with a fresh-session routing check after each attempt, to GDS (the variant that signs off) |
| `make top-eco-close` | a closing stage on the frozen top with the kit ECO's closing settings, as a variant that neither the hand-off nor the kit ECO takes (its nets did not route clean in ten attempts, `runs/flat_timing.rst`) |
| `make slice-kit-eco`, `make signoff-slice-eco` | the slice's ECO on the updated kit, and its sign-off (`signoff/pcu_slice_eco.toml`) |
| `make top-kit-eco`, `make signoff-top-eco` | the top's ECO on the updated kit in eight stages (swaps, `kit_eco`; a fix stage with a route of every net, `kit_eco_fix`; swaps, `kit_eco_swap`; a fix stage with margins and a route of every net, `kit_eco_refix`; swaps, `kit_eco_trim`; a fix stage among held nets, `kit_eco_final`; a closing stage among held nets, `kit_eco_close`; swaps for flat timing, `kit_eco_flat`, the variant that its sign-off reads), and its sign-off (`signoff/pcu_top_eco.toml`) |
| `make slice-views` | the slice's abstract LEF and one Liberty view per corner, each written in a session of its own, for the top |
| `make early` | `signoff run --early` on both placed levels |
| `make targets`, `make flat-timing`, `make flat-timing-eco` | the project's target scripts, flat timing at freeze and flat timing of the kit-update ECOs on the updated kit (each with a `-test` target that must fail on a bad input) |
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
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list (empty now, so the file is absent) |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
