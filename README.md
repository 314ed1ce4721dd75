# Clutha-HLE

Clutha-HLE is the linear-probing hash lookup engine of one table shard of a key-value cache offload ASIC. It
takes 80-bit requests (lookups of a 64-bit key digest, and table rows written in three beats), hashes each digest
with a seeded XOR matrix to a start slot of an 8,192-slot table, reads the probe run from eight SRAM banks and
returns a 44-bit result (hit with its locator, miss, overflow or error) in request order. Configuration and
counters sit behind AXI4-Lite. The engine is built flat in ASAP7 for 1.06 GHz (943 ps), with 18 SRAM macros and
the thermal and droop monitor as a black-box macro.

![routed block](runs/clutha_hle_final.png)

The whole engine is in the RTL at full size, with a window of 24 entries, and the testbench passes. The RTL is
frozen at commit `258fe46` (doc/plan.rst, RTL freeze).

## Status

**Signed off at `clutha_hle` by run 018.** Run 018 is one `make signoff THREADS=8` from a clean clone of commit
`73b4390` with `build/` a link to an empty folder, and every figure below is run 018's (record
`runs/017_018_release.rst`). Its complete `signoff run` (signoff 1.6d) passed every check in both modes at SS, TT
and FF. The only items that failed were the five rows that `signoff/pending` still held from run 013b (setup at
SS, slew at SS and clock-pin slew at TT), under which nothing failed any more. Those rows are removed, and the
list is empty. `signoff run signoff/clutha_hle.toml --release` on run 018's build folder, with that empty list and
with `runs/signoff.csv` written by `signoff run --record` from the same build folder, ends **SIGNOFF PASS** (28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults).
The project's own checks pass on run 018: all 16 scan chains flush on the final netlist, no control output is
unknown after reset, the floorplan rules hold on the routed database (SLVT 4.1% of cells, channels at most 48.3%),
the clock report, and the model check (six arcs of each corner's model within its tolerance of the block).

Release 1.0 is this commit. Its layout and views are run 018's, built by the flow of commit `73b4390`; the files
that the flow's stages hash have not changed since. The views are built by `make views` (see Building and
`doc/integration.rst`). The lock item reads N/A in a clone, which has no lock folder beside it, and passes in CI.

What closed it: the global-route stage held back a quarter of the tracks on every layer, and since the macros
block M1 to M4, a net crossing the bank row had only three quarters of M6 over a macro. The router sent such
nets north through a channel and back, and every repair after that was lost to legalization (runs 013 to 016).
With nothing held back on M5 to M7, run 018's global-route stage ended at -0.9 ps against run 013's -139.0 ps,
the routed layout read -5.8 ps before the ECO stage, and one ECO round left no miss. The leaf split in the tree
stage took the clock-pin slew from 107.63 ps (run 013b) to 27.47 ps at TT.

Open, none of them a sign-off item:

- The plan's clock figures: `clk` skew 94.4 ps against 60 ps and mean insertion 372.2 ps against about 300 ps
  (own clock report, extracted, SS). Port-register skew, which sign-off judges, is 28.6 ps against 47.15 ps.
- The flow does not repeat exactly at a fixed thread count: runs 013 and 014 of the same inputs differ from the
  detailed placer's mirroring on (`runs/014_015_release_attempt.rst`). Runs 017 and 018 matched to the digit up
  to the global route.
- Figures that rest on the SRAMs' typical-only views or on the sensor's assumed TT and FF views are estimates.

The figures of runs 006 to 016 are in their own records.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained rate at 70% load | at least 0.95 lookups a cycle | 1.000 | sign-off bench, run 018 |
| latency without contention | at most 13 cycles | 11 | sign-off bench `latency`, run 018 |
| alarm to request stop | at most 4 cycles | 3 | sign-off bench `alarm`, run 018 |
| size | about 48,000 cells | 48,965 logic cells, 53,982 synthesized cells, 62,121 placed cells with the tree, buffers and hold cells | sign-off size and placement, run 018 |
| bench on the netlists | every run passes | 24 of 24 items, synthesized and final netlists | sign-off gatesim, run 018 |
| setup at SS, TT, FF | met, with OCV | +12.6, +45.3, +56.4 ps | sign-off slack, run 018 |
| hold at SS, TT, FF | met, with OCV | +15.9, +14.4, +3.9 ps | sign-off slack, run 018 |
| port-register skew | within 5% of the period (47.15 ps) | 28.6 ps at SS, 20.6 ps at TT, 16.3 ps at FF | sign-off clocks, run 018 |
| clock-pin slew | at most 60 ps | 27.47 ps at TT | sign-off clocks, run 018 |
| slew | at most 320 ps | 289.2 ps at SS | sign-off electrical, run 018 |
| clock insertion, skew | plan: about 300 ps, 60 ps, `axi_clk` within 20 ps of `clk` | `clk` mean 372.2 ps, skew 94.4 ps; `axi_clk` mean 363.9 ps, skew 7.5 ps | own clock report (extracted, SS), run 018 |
| SLVT share | at most 32% of cells | 4.1% (2,571 of 62,121) | own floorplan check, run 018 |
| static IR drop | at most 2% on each supply | `VDD` 1.11%, `VSS` 1.09%, `VDD_SENSOR` 0.49% | sign-off ir, run 018 |
| utilization | 52% at the start | 52.0% at floorplan, 56.8% routed | sign-off placement, run 018 |
| power at the workload | recorded | 160.40 mW | sign-off power, run 018 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants, run 018 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, run 018 |
| DRC, LVS, antennas | clean | DRC and LVS pass, no router markers; the kit has no antenna rules | sign-off drc, lvs, routing, run 018 |
| wire length | recorded | 648,829 um | sign-off routing, run 018 |
| sensor configuration inputs (12) | met at SS and FF | setup slack 584.6 ps (SS), 735.4 ps (FF); hold slack 32.3 ps (SS, `configuration[4]`), 11.8 ps (FF, `configuration[6]`) | sign-off slack rows, run 018 (FF is an estimate: assumed sensor view) |
| sensor code outputs (19) | met at SS and FF | setup slack 590.4 ps (SS), 741.9 ps (FF); hold slack 160.0 ps (SS), 73.9 ps (FF) | as above |
| alarm to its capture flop | at most 300 ps | slack 215.1 ps (SS), 238.0 ps (TT), 252.8 ps (FF) | sign-off slack rows, run 018 |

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
| `make signoff` | the hand-off views, the complete `signoff run` on the build folder, then the project's own checks (`scripts/own_checks.sh`), the model check and the hand-off check |
| `make picture-final` | `runs/clutha_hle_final.png`, the routed block |
| `make scan-shift` | a flush of a known pattern through every scan chain of the final netlist |
| `make views` | the hand-off views in `build/clutha_hle/views/`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, resolved SDCs for each mode and corner, the sensor's views and the spare-cell list, under one checksums file |
| `make handoff-check` | the hand-off set timed alone (its netlist, SPEF, resolved SDCs and Liberty) against the block with its own constraints, in both modes at SS, TT and FF; `make handoff-check-test` shows two broken SDCs failing |
| `make model-check` | each timing model against the block on its netlist and SPEF (`make model-check-test` shows a model of the wrong corner failing) |
| `make model-tables` | the clock and port tables of `doc/integration.rst`, read from the timing models |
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
placed database, the floorplan check with its broken-floorplan test, and the spare-cell check with its test. The sign-off items run beside the flow, and `build/clutha_hle/ci_times.txt` lists
the time of each part.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the organization, pipeline, floorplan, clocks and power.
- `doc/interface.rst`: ports, request and result words, registers and every ordering rule.
- `doc/design_review.rst`: the review table.
- `doc/sensor.rst`: the sensor's views and the figures assumed for them.
- `doc/integration.rst`: what chip integration needs: outline, pins, clocks, budgets, scan, supplies, the sensor and the views.
- `model/`: the reference model and the generator of `tests/cases/`.
- `runs/`: the table of runs and a record of each run that decided something.
