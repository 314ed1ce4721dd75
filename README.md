# Clutha-HLE

Clutha-HLE is the linear-probing hash lookup engine of one table shard of a key-value cache offload ASIC. It
takes 80-bit requests (lookups of a 64-bit key digest, and table rows written in three beats), hashes each digest
with a seeded XOR matrix to a start slot of an 8,192-slot table, reads the probe run from eight SRAM banks and
returns a 44-bit result (hit with its locator, miss, overflow or error) in request order. Configuration and
counters sit behind AXI4-Lite. The engine is built flat in ASAP7 for 1.06 GHz (943 ps), with 18 SRAM macros and
the thermal and droop monitor as a black-box macro.

![routed block](runs/clutha_hle_final.png)

The picture is release 1.2's routed block (release 1.1's base, run 021); release 1.3's picture comes with its
release run.

The whole engine is in the RTL at full size, with a window of 24 entries, and the testbench passes. The RTL
carries release 1.2's change to `STATUS` and, from release 1.3, the clock gates of the power recovery
(the plan, Release 1.3 power recovery); otherwise it is frozen as at commit `258fe46` (the plan, RTL freeze).

## Status

**Release 1.2.1 is the signed-off release**: release 1.2's block (run 023's layout, rebuilt by run 026 equal to
it at every stage) signed off again under the func SDC that bounds the alarm's leg, SIGNOFF PASS by run 026
(Releases, below). The targets table gives its figures. **Release 1.3 is in development and is not signed
off**; its release run has not been made.

The droop alarm's four-cycle stop also rests on the leg from the alarm's capture flop to the synchronizer's first
stage, which the timer does not reach through the flop's set arc and which release 1.2's func SDC leaves
unbounded. The func SDC now bounds that leg to 300 ps with the flop's clock to output and the stage's setup (the
plan, Budgets; commit `3f7d0da`), and `make alarm-stop` times the whole way through the set. On release 1.2's
final database (run 026) the leg meets the bound with 69.2, 149.6 and 191.6 ps to spare at SS, TT and FF, and
the stop takes 341.4 ps of the 943 ps period at SS, so the layout needed no repair; release 1.2.1 is that
layout with the mended SDC and its hand-off SDCs, signed off (run 026's record).

Release 1.3 rebuilds every base layer of the block to lower the power of its standard cells at the workload
(the specification's `cell_power_mw`, at most 28.0 mW; release 1.2 draws 31.63 mW, run 023), while the pins,
outline, macro places, power grid, modes, latency, rate and alarm figure stay release 1.2's. The mainline's
`make` builds release 1.3. What stands, and which run or commit gave each figure:

- The fold of release 1.2's source patch into the RTL, bench and model, with release 1.2's change flow taken out
  of `make ci` and `make signoff` (commit `bfbae11`); `overflow_seen` is an ordinary core register inside a scan
  chain.
- The own power report, `make power-report STAGE=...` (commit `3d054b3`): on run 023's final database it read
  31.520 mW against sign-off's 31.629 mW. Release 1.2's tree stage reads 32.394 mW (run 025, `r12`), and the
  plan (Release 1.3 power recovery) says where it goes.
- 193 clock gates over 9,824 of the 13,389 `clk` registers, in four groups, each followed by sign-off's design,
  bench, coverage and mutant checks (commits `75d4ef0`, `8215f8d`, `f9ae515`, `d92af81`): 21.208 mW at the
  tree stage (run 025, `dev`).
- Threshold recovery in the tree stage, keeping 33 ps of setup at SS (commit `9fa10e6`): 22,311 cells to RVT and
  20.904 mW at the tree stage, against the goal of 28.0 mW (run 025, `vt`; placement estimates at TT).
- The timing reports read the SPEF before the SDC; the clock check fails a register without a clock in shift
  or func mode (`make check-clocked`); the ECO stage adds no clock repeaters; the abstract's pins are compared
  with release 1.1's (`make pins-check`).
- The review of the plan, P1 to P5 (the design review record, Release 1.3).
- A build of the mainline from the synthesis to the final database (run 025, `vt`, commit `9fa10e6`): global
  route without overflow, detailed route with no violation, one ECO round of 73.3 minutes. Sign-off's `slack`,
  `power`, `clocks` and `electrical` checks pass on it (a partial run, not the release run): setup +1.9, +34.9
  and +45.5 ps and hold +17.9, +12.5 and +1.6 ps at SS, TT and FF, equal to the final report's; `cell_power_mw`
  20.728 mW (clock 7.411, sequential 7.829, combinational 5.488) against the goal of 28.0 mW and release 1.2's
  31.629 mW; 149.72 mW in all. A second partial run passes size, placement, structure, grid, macros, routing and
  ir (1.11%). The scan shift through all 16 chains and the clock check pass on it.

Open:

- Release 1.3's development figures above (run 025, `vt`) were made under the func SDC before the leg's bound.
- The release run has not been made, so release 1.3 has no signed-off figures: `cell_power_mw`, timing at SS,
  TT and FF, the hand-off views, the hand-off and model checks and the own checks on its final database are
  still to come from it; the figures above are a development build's.
- `mutants` reads OPEN: 23 of 30 on the whole draw against the bar of 26. The three survivors of the gating are
  equivalent at the ports, so the locked bench cannot catch them and no bench change could (`tb/pending`).
- The plan's clock aims: the `clk` tree has a mean insertion of 438.5 ps and a skew of 82.7 ps at SS on the tree
  stage (run 025, `vt`, placement estimate) against about 300 ps and 60 ps. Fifteen trees were tried (the plan,
  Release 1.3 power recovery, Clock tree); the one with the lowest mean (331.0 ps) drew 2.475 mW more in the
  clock group, so the flow keeps release 1.2's structure.
- The own floorplan check lists its `utilization` rule open (`signoff/own_pending`): release 1.3 keeps release
  1.2's outline, where its smaller netlist starts at 50.5% against the requirement's 52% (run 025, `vt`).
- `vt`'s final database has not had the rest of sign-off (drc, lvs, equiv, gatesim, goals and the others), the
  hand-off views and checks, the spare check or the four-state run (run 025's record, Not run or unchecked). Its
  margins are thin: +1.9 ps of setup at SS and +1.6 ps of hold at FF, under the ECO stage's targets of 25 and 10 ps.
- The window's unbounded proof stays undecided (`make formal-prove`; the mutant record, Proof).
- Figures that rest on the SRAMs' typical-only timing views or on the sensor's assumed views are estimates, and
  so is the macro power group.

## Releases

| release | commit | sign-off run | what changed |
| --- | --- | --- | --- |
| 1.0 | `b196185` | run 018, SIGNOFF PASS | the block at full size, signed off at SS, TT and FF |
| 1.1 | `27d1c1a` (flow), `4362e71` (run 021's record and figures) | run 021, SIGNOFF PASS under the release bars | a flow that repeats, spare cells, resolved hand-off SDCs, the sensor views and spare list in the hand-off set, block files, the window's properties as assertions, row-end straps that end above their rows, ECO rounds that split slow clock nets and clear marker sites |
| 1.2 | `3d1c3f7` (flow and change), `69da70a` (the `make signoff` rule), `7293551` (run 023's record and figures) | run 023, SIGNOFF PASS under the release bars | a metal-only change on ten spares of cluster `north3`: `STATUS.alarm_seen`'s clear guarded by the alarm level and the new `STATUS.overflow_seen`; masks M2 to M4 and V1 to V3 only |
| 1.2.1 | `81fa23d` (layout, as release 1.2) with the func SDC of `ca04f93`; `eco/release_1_2_1/signoff.sh` | run 026, SIGNOFF PASS under the release bars | release 1.2's block under the func SDC that bounds the alarm's leg from its capture flop to the synchronizer (300 ps); no mask changes, the hand-off SDCs of func mode do |
| 1.3 | in development (mainline) | none yet | standard-cell power recovery on a new base: 193 clock gates and threshold recovery; every mask changes, the pins do not |

A release is built from its commit. Release 1.2.1: `eco/release_1_2_1/signoff.sh DIR` from commit `ca04f93`
or later, which clones `81fa23d` into DIR, builds release 1.2 there, signs it off with the calling checkout's
func SDC and writes the record in the clone (run 026: about 10 hours on this machine over two sessions, of
which the base's detailed route took 2 h 3 min and the ECO stage's rounds 3 h 10 min); it is outside `make ci`
and `make signoff`. Release 1.2: a clone of `81fa23d` and `make signoff` (release 1.1's base, the comparisons
with run 021, the change and both sign-off runs, about 4 h 40 min in run 023). Release 1.1: a clone of `27d1c1a`
and `make signoff`, as run 021 was made. From the fold of release 1.2's source patch on (commit `bfbae11`), the
mainline's `make` builds release 1.3.

Release 1.2 (run 023, record `runs/023_release_1_2.rst`) is a metal-only change on release 1.1's spare cells.
A write of `STATUS` bit 4 clears `alarm_seen` only while the synchronized alarm is low, and `STATUS` bit 5
`overflow_seen` is set on the edge at which `OVERFLOW_COUNT` counts an overflow result (the interface specification,
Register map and Droop alarm). Run 023 rebuilt release 1.1's base from empty with every stage database equal to
run 021's, patched ten spares of cluster `north3` and 24 nets on M2 to M4, and signed the changed block off:
setup +17.2, +44.1 and +55.9 ps and hold +17.1, +14.9 and +8.5 ps at SS, TT and FF, 160.65 mW, mutants 26 of
30 and 18 of 20. `frozen` found no change to base layers, placement, clock tree, pins or outline. In release
1.2's block `overflow_seen` is outside the scan chains, and the project's own shift-mode timing leaves the 4,944
registers behind clock gates untimed (sign-off times them); release 1.3 takes both up.

Release 1.1 (run 021, record `runs/021_release_run.rst`) made the flow repeat (three global-route stages from
the committed files gave one DEF), added 992 spare cells in 32 clusters, resolved hand-off SDCs and the
hand-off check, and closed at setup +17.5 ps and hold +8.9 ps at FF after two ECO rounds of 50 and 46 minutes.
Release 1.0 was signed off by run 018.

## Targets

The signed-off figures are release 1.1's run 021 (commit `27d1c1a`), which release 1.2's run 023 (commit
`81fa23d`) keeps but for the rows that name run 023, and which release 1.2.1's run 026 (the layout of `81fa23d`,
the func SDC of `ca04f93`) keeps figure for figure but for the row that names run 026. Release 1.3's development
figures are in its own rows and in Status.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained rate at 70% load | at least 0.95 lookups a cycle | 1.000 | sign-off bench, run 021 |
| latency without contention | at most 13 cycles | 11 | sign-off bench `latency`, run 021 |
| alarm to request stop | at most 4 cycles | 3 | sign-off bench `alarm`, run 021 |
| size | about 48,000 cells | 48,965 logic cells, 53,982 synthesized cells, 63,279 placed cells with the tree, buffers, hold cells and 992 spares | sign-off size and placement, run 021 |
| bench on the netlists | every run passes | 24 of 24 items, synthesized and final netlists | sign-off gatesim, run 021 |
| setup at SS, TT, FF | met, with OCV | +17.2, +44.1, +55.9 ps | sign-off slack, run 023 |
| hold at SS, TT, FF | met, with OCV | +17.1, +14.9, +8.5 ps | sign-off slack, run 023 |
| port-register skew | within 5% of the period (47.15 ps) | 23.2 ps at SS, 17.4 ps at TT, 14.5 ps at FF | sign-off clocks, run 023 |
| clock-pin slew | at most 60 ps | 42.37 ps at TT | sign-off clocks, run 021 |
| slew | at most 320 ps | 302.6 ps at SS | sign-off electrical, run 021 |
| clock insertion, skew | plan: about 300 ps, 60 ps, `axi_clk` within 20 ps of `clk` | `clk` mean 377.6 ps, skew 71.4 ps; `axi_clk` mean 367.0 ps, skew 9.1 ps | own clock report (extracted, SS), run 021 |
| SLVT share | at most 32% of cells | 5.8% (3,668 of 63,279) | own floorplan check, run 021 |
| static IR drop | at most 2% on each supply | `VDD` 1.11%, `VSS` 1.09%, `VDD_SENSOR` 0.49% | sign-off ir, run 021 |
| utilization | 52% at the start | 52.0% at floorplan, 57.1% routed | sign-off placement, run 021 |
| power at the workload | recorded | 160.65 mW | sign-off power, run 021 |
| standard-cell power at the workload (`cell_power_mw`, release 1.3's goal) | at most 28.0 mW | release 1.2: 31.629 mW (sign-off power, run 023); release 1.3: 20.728 mW on a development build, not signed off | sign-off power on run 025's `vt` final database (a partial run) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants, run 021 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, run 021 |
| DRC, LVS, antennas | clean | DRC and LVS pass, no router markers; the kit has no antenna rules | sign-off drc, lvs, routing, run 021 |
| wire length | recorded | 667,892 um | sign-off routing, run 021 |
| spare cells | plan: 1% to 2% of the standard-cell area | 992 cells, 123.2 um2 (1.2% of 10,288 um2) | own spare check and sign-off size, run 021 |
| sensor configuration inputs (12) | met at SS and FF | setup slack 563.8 ps (SS), 727.1 ps (FF); hold slack 90.5 ps (SS), 35.6 ps (FF), both `configuration[8]` | sign-off timing tables (func), run 021 (FF is an estimate: assumed sensor view) |
| sensor code outputs (19) | met at SS and FF | setup slack 605.2 ps (SS), 755.5 ps (FF); hold slack 122.9 ps (SS), 48.7 ps (FF) | as above |
| alarm to its capture flop | at most 300 ps | slack 201.3 ps (SS), 226.2 ps (TT), 243.1 ps (FF) | sign-off slack rows, run 021 |
| capture flop to the first synchronizer stage, with clock to output and setup | at most 300 ps (func SDC, the plan's Budgets) | slack 69.2 ps (SS), 149.6 ps (TT), 191.6 ps (FF) on release 1.2.1's final database; the whole stop through the set 341.4 ps of 943 ps at SS | `make alarm-stop` (own check), run 026; sign-off's `setup/func/FF` reads the same 191.6 ps (run 026) |

Figures that rest on the SRAMs' typical-only timing views, or on the sensor's assumed TT and FF views, are
estimates.

## Tools

The project needs `signoff` (the sign-off command installed on the machine, whose verdict is the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The platform's files are read where they lie.

## Building

| command | result |
| --- | --- |
| `make synth` | `build/clutha_hle/1_synth.v`, the flat netlist, and its cell counts |
| `make floorplan` | `2_floorplan.odb`: outline, macros, pins, scan flops, taps and power grid |
| `make place` (default) | `3_place.odb`: placed, repaired, scan chains stitched, timing reports at SS |
| `make check-floorplan` | the floorplan and scan rules on the placed database |
| `make check-spares` | the spare cells on the placed database against the placement stage's record; `make check-spares-test` shows a moved and a connected spare failing |
| `make ir` | static IR drop on the placed grid, with the macro powers that sign-off uses; `make ir-test` shows the grid of run 006 failing on the same placement |
| `make sources` | `signoff/clutha_hle.sources.toml`, the bumps' feed points on their M9 straps |
| `make sensor-lef` | `views/thermal_droop_monitor.lef` from its generator; `make sensor-lef-test` shows the generator refusing the run 006 view |
| `make sensor-route` | the sensor alone, buffered on its signal pins and routed; `make sensor-route-test` shows the run 006 view ending with markers (about 30 minutes) |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | `4_cts.odb`, `5_1_grt.odb` (global route and its repair), `5_route.odb`, `6_final.odb` and `6_final.gds` |
| `make eco` | `5_eco.odb`, which the final stage reads: design rules, setup and hold repaired on the extracted route, then every signal net routed again from the new global route, in rounds (`ECO_ROUNDS`, default two) |
| `make eco-test` | the ECO stage on a build folder without a routed database and on a broken one, both of which must fail |
| `make clock-report` | insertion delay and skew of each clock tree |
| `make power-report STAGE=4_cts` | the stage's clock, sequential and combinational power at TT with the workload's activity from a Verilator run of the stage's own netlist, with a breakdown by cell kind and unit (`build/clutha_hle/power_4_cts.txt`); `make power-report-test` shows a missing and an unmatched activity file failing |
| `make alarm-stop` | the droop alarm's way through its capture flop's set to the synchronizer's first stage, timed with the set arc at SS, TT and FF on the final database (the placed one without wires), and the func SDC's bound on the leg after the set; `make alarm-stop-test` shows a func SDC without that bound and one with it at 400 ps failing |
| `make check-clocked` | every register of the final database clocked in shift and func mode at SS, TT and FF; `make check-clocked-test` shows the kit's own Liberty leaving the gated registers unclocked in shift mode |
| `make signoff` | the release from a clean checkout: every stage, the hand-off views, the complete `signoff run --record` (`make signoff-complete`, `SIGNOFF_RECORD=` leaves the record) beside the own checks, the model check, the hand-off check and the pin check, then `signoff run --release` (the sign-off command refuses both in one run) |
| `make pins-check` | the abstract's pins against release 1.1's (`tests/cases/release_1_1_pins.lef`, written by `scripts/lef_pins.py --extract`); `make pins-check-test` shows a moved pin failing |
| `make status-test` | four broken copies of the `STATUS` bits of release 1.2 (a bit 4 clear during the alarm, a bit 5 clear that wins over the set on its edge, a set one edge early and none), each of which must fail the bench run that tests it |
| `make picture-final` | `runs/clutha_hle_final.png`, the routed block |
| `make scan-shift` | a flush of a known pattern through every scan chain of the final netlist |
| `make views` | the hand-off views in `build/clutha_hle/views/`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, resolved SDCs for each mode and corner, the sensor's views and the spare-cell list, under one checksums file |
| `make handoff-check` | the hand-off set timed alone (its netlist, SPEF, resolved SDCs and Liberty) against the block with its own constraints, in both modes at SS, TT and FF; `make handoff-check-test` shows two broken SDCs failing |
| `make model-check` | each timing model against the block on its netlist and SPEF (`make model-check-test` shows a model of the wrong corner failing) |
| `make model-tables` | the clock and port tables of the integration notes (Clocks and resets, Port budgets), read from the timing models |
| `make properties` | every bench test and the stress run on the RTL with the window's properties bound in as assertions (Verilator); `make properties-test` shows each assertion firing on a broken copy |
| `make formal` | the window's properties in SymbiYosys: bounded run, reach, and a broken copy; `make formal-prove` the unbounded attempt (undecided, see `runs/mutants.rst`) |
| `make ci` | the test command (below) |

Each stage saves its database under `build/clutha_hle/` and is redone only when the content of its inputs
changes. `THREADS` (default 4) sets the thread count and `BUILD_DIR` the folder.

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/clutha_hle.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check (`scripts/four_state.sh`, and once with a broken reset to
see it fail), the window's three properties as assertions over every bench test on the RTL (`make properties`,
and `make properties-test` on three broken copies), the flow through placement, `signoff run --early` on the
placed database, the floorplan check with its broken-floorplan test (a rule listed in `signoff/own_pending`
reads OPEN and passes; a listed rule that passes fails), the spare-cell check with its test, the four
broken copies of the `STATUS` bits failing (`make status-test`), the pin comparison's test, the clock check's test and the alarm check's test (`make alarm-stop-test`). The sign-off items
run beside the flow, and `build/clutha_hle/ci_times.txt` lists the time of each part. The sign-off run ends SIGNOFF PARTIAL, since
`mutants` reads OPEN on `tb/pending`'s row (Status, Open), and CI fails on any FAIL.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the organization, pipeline, floorplan, clocks and power.
- `doc/interface.rst`: ports, request and result words, registers and every ordering rule.
- `doc/design_review.rst`: the review table.
- `doc/sensor.rst`: the sensor's views and the figures assumed for them.
- `doc/integration.rst`: what chip integration needs: outline, pins, clocks, budgets, scan, supplies, the sensor and the views.
- `model/`: the reference model and the generator of `tests/cases/`.
- `runs/`: the table of runs and a record of each run that decided something.
