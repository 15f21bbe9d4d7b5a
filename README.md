# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Placed mesh_bridge, run r06: tracker banks in the request band, write-buffer row under the north edge, merger row over the south edge](runs/r06_placement.png)

The placed design of run r06 (484.3 x 121.0 um core). Macros are orange, standard cells blue and spare groups green.

## Status

Revision A0 is **not signed off**. The RTL is complete and passes its bench, and the flow runs from synthesis through placement on the designed floorplan. Placed setup timing misses the placement bound by 125 ps, in the hazard tracker, and the clock tree, routing, GDS and the full sign-off run have not been done on the real design yet. Revision B0 (the two metal-only changes) has not been started. Every open item is in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0 | bench `workload` (r06) | e1f4ebf |
| Write throughput | at most 2.0 cycles per line | 2.0 | bench `workload` (r06) | e1f4ebf |
| Read request latency | at most 6 cycles | 5 | bench `latency` (r06) | e1f4ebf |
| Bench runs | all pass | 10 of 10 | signoff `--only design,bench` (r06) | e1f4ebf |
| Mutants caught | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 90% (18 of 20) | r06 | e1f4ebf |
| Cells | about 50,000 (estimate) | 94,825 mapped at REPLAY_DEPTH 8 | r01 | 627daac |
| Placed setup WNS at SS | -47 ps at placement, 0 at sign-off | -0.172 ns (TNS -4.09 ns) | r06 | e1f4ebf |
| Utilization | 46% | 44.4% of a 484.3 x 121.0 um core | r06 | e1f4ebf |
| Spare cells | 2% of cell area, every cell within 25 um | 2.14% in 212 groups, farthest cell 15.7 um | r06 | e1f4ebf |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,298 or 1,299 flops, 1 of 53; 16 of 16 shift clean on the r04 database | r05 | 48c793e |
| Hold at SS and FF | 0 | not yet run | | |
| SLVT share | at most 25% of cells | 2.1% of placed cells (`scripts/slvt_share.tcl`) | r04 | e268103 |
| Static IR drop | at most 3% per rail | not yet run | | |
| Port-register skew | within 47 ps of the mean | not yet run | | |
| Clock slew at TT | at most 60 ps | not yet run | | |

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`) and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mesh_bridge.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model tests, four-state reset check, `signoff --only lock,design,bench,mutants`, synthesis through placement with the placed-database and floorplan checks, and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | One flow stage each; a stage is redone when the content of its inputs changes. Databases go to `build/mesh_bridge/`. |
| `make model` | The two Murphi models (outside CI, about seven minutes). |
| `make xcheck` | The four-state reset simulation in Icarus. |
| `signoff run signoff/mesh_bridge.toml` | The full sign-off, once a routed database and GDS exist. |

## Layout of the repository

- `rtl/` the RTL, one module per file, and `sim/` the behavioural models of the macros and the clock-gate cell
- `tb/` the self-checking bench, `model/` the reference model and the Murphi models, `tests/` the project's own tests and cases
- `constraints/` one SDC per mode (`func`, `shift`), `flow/` the flow scripts by stage, `scripts/` the project's own checks
- `signoff/` the sign-off configuration, the locked limits and the pending list
- `doc/` the specification, the interface note, the design review and the integration notes
- `runs/` the table of runs and a record of each run that decided something
