# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Placed mesh_bridge, run r10: tracker banks in the request band, write-buffer row under the north edge, merger row over the south edge](runs/r10_placement.png)

The placed design of run r10 (484.3 x 121.0 um core), the frozen RTL. Macros are orange, standard cells blue and spare groups green.

## Status

Revision A0 is **not signed off**. The RTL is frozen at commit 1fc6415 (see RTL freeze below). Run r10 took it from an empty build folder through placement, clock tree and global routing: port registers within 35 ps of the register mean, no overflow, setup +4.8 ps and hold repaired with a 5 ps margin. Detailed routing of r10 did not converge within the working day (51,202, 8,615 and 6,533 violations after its first three iterations of 60 to 90 minutes each, at 44 to 48 GB) and was stopped, so there is no GDS, no full sign-off run and no routed figure yet. Revision B0 has its RTL patch, synthesis and sign-off configuration (`eco/b0_rtl.patch`, `make b0-rtl b0-synth`, `signoff/mesh_bridge_b0.toml`); its layout scripts wait for the routed A0 database. Every open item is in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Write throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Read request latency | at most 6 cycles | 5 | bench `latency`, A0 and B0 | 33c5a65 |
| Bench runs | all pass | 12 of 12 on the A0 RTL; 12 of 12 on the B0 RTL with `MESH_BRIDGE_B0` (`signoff/mesh_bridge_b0.toml`) | `signoff run --only lock,design,bench` and the B0 configuration's `--only design,bench` | 33c5a65 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 100% (20 of 20); survivor 19 compares replay entry 7, which no granted read can use at depth 8 | `signoff run --only coverage,mutants` | 77fe227 |
| Line and branch coverage | 90% each | 99.6% and 99.3% (1,511 of 1,517 lines, 677 of 682 branches) | `signoff run --only coverage,mutants` | 77fe227 |
| Cells | about 50,000 (estimate) | 102,727 mapped at REPLAY_DEPTH 8, 24,088 um2 with macros | r10 | 3774933 |
| Setup WNS at SS | -47 ps at placement, 0 at sign-off | -420.9 ps placed (DAT receive enable), +10.2 ps after the tree, +4.8 ps at global route | r10 | 3774933 |
| Hold at SS and FF | 0 | 5 ps margin met on estimates before global route (2,188 and 191 buffers) | r10 | 3774933 |
| Utilization | 46% | 48% of a 484.3 x 121.0 um core at global route (28,624 um2 with macros) | r10 | 3774933 |
| Spare cells | 2% of cell area, every cell within 25 um | 2.04% in 206 groups; distance not yet measured on this layout | r10 | 3774933 |
| Credit-to-issue slack for B0 | at least 60 ps at SS | +224.5 ps at placement | r09 | 1f0c0bc |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,364 or 1,365 flops, 1 of 53 | r10 | 3774933 |
| SLVT share | at most 25% of cells | 3.5% of placed cells (`scripts/slvt_share.tcl`) | r07 | 2c1bbfe |
| Port-register skew | within 47 ps of the mean | 34.4 ps at SS, 26.2 ps at FF after the tree (`make clock-report`) | r10 | 3774933 |
| Clock slew at TT | at most 60 ps | 46.6 ps worst after the tree | r10 | 3774933 |
| Routing | no overflow, M1 to M7 | no overflow at global route, 21% of resources | r10 | 3774933 |
| Static IR drop | at most 3% per rail | not yet run | | |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL is frozen at commit 1fc6415. From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Open at freeze: finding R19 (a woken replay can be held back by back-to-back snoops to its bank for as long as they last) and finding R21 (full-duplex throughput falls to 2.085 to 2.192 cycles a line in some snoop patterns, and to 4.0 with repeated lines).

The outline follows from the cell area of run r10 at global route, where no cell is added after it (fill is left out):

| Figure | Value |
|---|---|
| Standard cells, with spares, taps, clock and repair buffers | 17,624 um2 |
| Macros (4 of 33.25 x 46.80 um, 17 of 8.36 x 33.60 um) | 11,000 um2 |
| Core area at 46% utilization | 62,226 um2 |
| 4:1 core | 498.8 x 124.7 um |

The r10 layout still has the older core of 484.3 x 121.0 um (48%). The next layout takes the outline above, which then joins the limits as a goal on `die_area_um2`.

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
- `signoff/` the sign-off configurations of A0 and B0, the locked limits and the pending list
- `eco/` the B0 RTL patch
- `doc/` the specification, the interface note, the design review and the integration notes
- `runs/` the table of runs and a record of each run that decided something
