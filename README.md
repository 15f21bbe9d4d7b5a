# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Placed mesh_bridge, run r07: tracker banks in the request band, write-buffer row under the north edge, merger row over the south edge](runs/r07_placement.png)

The placed design of run r07 (484.3 x 121.0 um core), the input of the first clock tree and routing. Macros are orange, standard cells blue and spare groups green.

## Status

Revision A0 is **not signed off**. The whole design has been taken once through placement, clock tree and global routing on its floorplan (runs r07 and r08): placement at -61.6 ps, the clock tree met setup, and global routing left no overflow with setup met (+5.1 ps) and hold 12 ps short. Detailed routing of that pass had not finished when this revision of the README was written, so there is no GDS, no full sign-off run and no routed figure yet. The bench failed one case on the RTL of that layout (a new read held back by back-to-back snoops to its bank, finding R17). The tracker RTL since has an age limit for new requests and passes all eleven runs, with placed setup at -6.3 ps (run r09); the next layout run takes it in. RTL freeze has not been declared. Revision B0 (the two metal-only changes) has not been started. Every open item is in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0 | bench `workload` (r06) | e1f4ebf |
| Write throughput | at most 2.0 cycles per line | 2.0 | bench `workload` (r06) | e1f4ebf |
| Read request latency | at most 6 cycles | 5 | bench `latency` (r06) | e1f4ebf |
| Bench runs | all pass | 11 of 11 (10 of 11 on the RTL of the r08 layout, where `review` failed, R17) | `make function` in a fresh clone (r09) | 881a035 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 95% (19 of 20) | `make function` in a fresh clone (r09) | 881a035 |
| Line and branch coverage | 90% each | 99.4% and 99.1% (10 runs, RTL before the age limit) | r08 | e1f4ebf |
| Cells | about 50,000 (estimate) | 94,825 mapped at REPLAY_DEPTH 8 | r01 | 627daac |
| Placed setup WNS at SS | -47 ps at placement, 0 at sign-off | -6.3 ps (TNS -0.012 ns) with the age-limit RTL; -61.6 ps before it, +5.1 ps at its global route | r09; r07, r08 | 1f0c0bc; e79103c |
| Hold at SS and FF | 0 | -10.8 ps at FF, -12.4 ps at SS, at global route | r08 | e79103c |
| Utilization | 46% | 49% of a 484.3 x 121.0 um core at global route | r08 | e79103c |
| Spare cells | 2% of cell area, every cell within 25 um | 2.19% in 212 groups, farthest cell 14.9 to 16.1 um from each kind of spare | r07 | 2c1bbfe |
| Credit-to-issue slack for B0 | at least 60 ps at SS | +224.5 ps at placement | r09 | 1f0c0bc |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,356 or 1,357 flops, 1 of 53 | r07 | 2c1bbfe |
| SLVT share | at most 25% of cells | 3.5% of placed cells (`scripts/slvt_share.tcl`) | r07 | 2c1bbfe |
| Port-register skew | within 47 ps of the mean | 107 ps at SS, 59 ps at FF (`scripts/clock_report.tcl`) | r07 | 37ed080 |
| Clock slew at TT | at most 60 ps | 60.5 ps worst, 2 registers over | r07 | 37ed080 |
| Routing | no overflow, M1 to M7 | no overflow at global route, 20% of resources | r08 | e79103c |
| Static IR drop | at most 3% per rail | not yet run | | |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`) and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mesh_bridge.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model tests, four-state reset check, `signoff --only lock,design,bench,coverage,mutants` (coverage from RTL freeze on), synthesis through placement with the placed-database and floorplan checks, and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | One flow stage each; a stage is redone when the content of its inputs changes. Databases go to `build/mesh_bridge/`. |
| `make model` | The two Murphi models (outside CI, about twelve minutes with two threads for the full runs). |
| `make xcheck` | The four-state reset simulation in Icarus. |
| `signoff run signoff/mesh_bridge.toml` | The full sign-off, once a routed database and GDS exist. |
| `make signoff` | Builds to GDS, then runs the full sign-off and every own check (four-state reset, scan shift through every chain, clock report, SLVT share, utilization, spare distance, floorplan rules) with the bad-input case of each, and prints a table; only `SIGNOFF PASS` counts as a pass. |
| `make views` | Writes the hand-off views of the final database to `build/mesh_bridge/views/` (LEF, pin order, SDC of both modes, Liberty at SS and FF, netlist, SPEF and GDS) and checks their pins, supply straps, obstructions and the clock-to-output arc at both corners. |
| `make clock-report CLOCK_STAGE=6_final` | Port-register arrival against the mean, insertion delay, SRAM clock lead and hold buffers at SS and FF, clock slew at TT. |
| `make b0-rtl` | Copies `rtl/` to `build/b0/rtl/`, applies `eco/b0_rtl.patch` with no fuzz and writes `build/b0/design.json` for the copy. |
| `make b0-synth` | Synthesizes the B0 RTL to `build/b0/1_synth.v`, the netlist that the B0 layout is proved against. |
| `signoff run signoff/mesh_bridge_b0.toml` | The B0 sign-off, with the A0 limits and the routed A0 database as the frozen start. |

## Layout of the repository

- `rtl/` the RTL, one module per file, and `sim/` the behavioural models of the macros and the clock-gate cell
- `tb/` the self-checking bench, `model/` the reference model and the Murphi models, `tests/` the project's own tests and cases
- `constraints/` one SDC per mode (`func`, `shift`), `flow/` the flow scripts by stage, `scripts/` the project's own checks
- `signoff/` the sign-off configuration, the locked limits and the pending list
- `doc/` the specification, the interface note, the design review and the integration notes
- `runs/` the table of runs and a record of each run that decided something
