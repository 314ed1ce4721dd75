# Clutha-HLE

Clutha-HLE is the linear-probing hash lookup engine of one table shard of a key-value cache offload ASIC. It
takes 80-bit requests (lookups of a 64-bit key digest, and table rows written in three beats), hashes each digest
with a seeded XOR matrix to a start slot of an 8,192-slot table, reads the probe run from eight SRAM banks and
returns a 44-bit result (hit with its locator, miss, overflow or error) in request order. Configuration and
counters sit behind AXI4-Lite. The engine is built flat in ASAP7 for 1.06 GHz (943 ps), with 18 SRAM macros and
the thermal and droop monitor as a black-box macro.

![placed block](runs/clutha_hle_place.png)

The whole engine is in the RTL at full size, with a window of 24 entries, and the testbench passes. The design
is placed on its designed floorplan. Clock trees, routing, GDS and the full sign-off run have not been run yet, so
the design is **not signed off**. The flow's figures come from run 002 (commit `1ac007b`, repeated by the CI run of commit `cc79dbc`), and the
bench's from the sign-off runs named in the table.

Closed: the specification, review table and reference model; the RTL and its bench (twelve runs, the three
figures within their targets, on the RTL and on the synthesized netlist); mutants (26 of 30 and 18 of 20, the bars being 26 and 14) and coverage (100% of
lines and branches); constraints for func and shift, which `signoff run --early` passes on the placed database;
placement at SS within the trial bound of -47 ps; static drop on the floorplan's grid within 2% on every supply.

Open:

- The first pass through clock trees, routing, fill and GDS (run 003, on a placed database from before the
  committed place stage) does not close: setup -116.3 ps at SS (window paths), hold -48.2 ps at SS and -22.9 ps
  at FF, 262 pins over the slew limit, 221 router markers (213 on the sensor's pins, whose x position is off the
  M5 track grid, and one per bank where the tag macro abuts the locator macro), and clock skew of 168 ps on
  `clk`. The complete `signoff run` has not been made, so DRC, LVS, the sensor's arcs, the final drop and
  every sign-off timing figure are still unknown. All 16 scan chains flush on that run's final netlist.
- Setup at placement misses by 15.2 ps at SS with ideal clocks (141 endpoints), in the resolver's oldest-first
  pick, the digest queue's skid registers and the window's earliest-segment merge.
- Six mutants survive (0, 3, 21 and 27 of the whole draw, 91 and 96 of the control draw), at the bar with no
  margin. No input reaches them: every lookup completes a fixed time after it is accepted, so no more than 8 of
  the 24 window entries are ever in use and no two complete together, and mutant 96 only makes bank 0 fetch a
  row that it already holds.
- Global placement ends with a weighted congestion of 1.14 ("could not reach target"), 14 pins stand over the
  320 ps slew limit (331 ps at worst, scan enable pins of bank 3's capture flops), and the worst drop point, at
  the row ends beside bank 0, is mostly in the rails. Run 002 has the details.
- The locked limits give a size of 96,000 cells where the requirements plan about 48,000 (`signoff/pending`).

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained rate at 70% load | at least 0.95 lookups a cycle | 1.000 | bench `workload`, sign-off bench of commit `e345483` |
| latency without contention | at most 13 cycles | 11 | bench `latency` |
| alarm to request stop | at most 4 cycles | 3 | bench `alarm` (pulses from 0.02 to 2 periods) |
| size | about 48,000 cells | 48,965 logic cells (54,001 with ABC's buffers) | run 002, synthesis |
| bench on the synthesized netlist | every run passes | 12 of 12 runs, from three random starts and all ones | sign-off gatesim of commit `5ae9382` (the final-netlist part waits for routing) |
| setup at SS, placed | WNS no worse than -47 ps at the trial | -15.2 ps, TNS -850.7 ps, ideal clocks | run 002 |
| setup and hold at SS, hold at FF | met, with OCV | not run | |
| SLVT share | at most 32% of cells | 2.4% (1,293 of 54,530) | run 002 |
| static IR drop | at most 2% on each supply | VDD 1.69%, VSS 1.59%, VDD_SENSOR 0.38% | run 002, vectorless cell power |
| utilization | 52% at the start | 52.0% at floorplan, 54.8% placed | run 002 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants of commit `e345483` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage of commit `e345483` |
| DRC, LVS, antennas, sensor arcs | clean, closed at SS and FF | not run | |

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
| `make ir` | static IR drop on the grid, with the macro powers of the requirements |
| `make cts`, `make route`, `make final`, `make gds` | `4_cts.odb`, `5_route.odb`, `6_final.odb` and `6_final.gds` |
| `make clock-report` | insertion delay and skew of each clock tree |
| `make scan-shift` | a flush of a known pattern through every scan chain of the final netlist |
| `make ci` | the test command (below) |

Each stage saves its database under `build/clutha_hle/` and is redone only when the content of its inputs
changes. `THREADS` (default 4) sets the thread count and `BUILD_DIR` the folder.

## Testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/clutha_hle.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check (`scripts/four_state.sh`, and once with a broken reset to
see it fail), the flow through placement, `signoff run --early` on the placed database, and the floorplan check
with its broken-floorplan test.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the organization, pipeline, floorplan, clocks and power.
- `doc/interface.rst`: ports, request and result words, registers and every ordering rule.
- `doc/design_review.rst`: the review table.
- `doc/sensor.rst`: the sensor's views and the figures assumed for them.
- `doc/integration.rst`: what chip integration needs: outline, pins, clocks, budgets, supplies and scan.
- `model/`: the reference model and the generator of `tests/cases/`.
- `runs/`: the table of runs and a record of each run that decided something.
