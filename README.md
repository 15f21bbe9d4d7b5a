# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Routed mesh_bridge, run r18: signal wiring on M2 to M7, with the tracker banks in the request band and the SRAM columns along the north and south edges](runs/r18_routed.png)

The routed signal wiring of run r18 (496.8 x 125.28 um core, the outline of the RTL freeze), the RTL of commit fa446a4, without fill and supply nets; macros are drawn as outlines. The placement of run r17 is `runs/r17_placement.png`, and the marker map that led to run r18 is `runs/r17_markers.png`.

## Status

Revision A0 is **not signed off**, and revision B0 has no layout. Run r18 is the first detailed route of this design with zero violations, but its post-route ECO, final database, GDS and sign-off run are still to come.

The RTL was frozen at commit 1fc6415 and changed once after that, at commit fa446a4, for findings R19 and R21 and the worst setup path of every layout so far (`runs/r16_rtl_batch.rst`). Run r17 laid that RTL out with the flow of commit 8172fa1 (`runs/r17_routed.rst`). Its router took 1 h 33 min and 47.3 GB for the first iteration, ended it with 38,065 violations, and ran its second at over two hours, so it was stopped. Its markers showed two causes:

- A quarter of the markers on M1 and M2 sat on AO221x1 cells, which are under 2% of the cells (2.0 markers a cell, against 0.13 to 0.18 for AO21x1 and the scan flop), and AO32x1 and OA211x2 added 14% more. The flow now keeps these three cells out of synthesis and repair (commit d2217a3).
- 57% of the router's shorts touched a clock net. The tree builder had put 2,288 clock nets under a rule of double width and spacing, one pair for each of its 1,144 roots. The trees now keep the default rule (commit 48b3f7f).

Run r18 lays out the same RTL with both changes (`runs/r18_pin_access.rst`). Setup after the repair on the tree is +9.0 ps at SS, hold repair adds 5,506 buffers in all, global routing has no overflow and reads -10.9 ps of setup, and detailed routing reaches zero violations in five iterations, 52 minutes with pin access at twelve threads and a peak of 23.9 GB. The router keeps every worker of a batch, a quarter of the die, until the batch ends, so its memory follows how hard those workers are and not the thread count, and the route stage now runs at a pinned twelve threads.

The last full sign-off run (`signoff run signoff/mesh_bridge.toml --record`, commit f8301c9) judged run r11 on the frozen RTL and gave **SIGNOFF FAIL** (`runs/r11_routed_pass.rst`). The bench's run `throughput` holds the probes of finding R21 and fails on A0 and B0 alike, as a listed miss in `signoff/pending`. The B0 scripts run clean on the tree database of r17 and the changed cones equal the B0 RTL, but they have no routed A0 to start from. Every open item is in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Write throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Read request latency | at most 6 cycles | 5 | bench `latency`, A0 and B0 | 33c5a65 |
| Bench runs | all pass | 11 of 12 on the RTL of fa446a4, and 11 of 12 on it with the B0 patch; `throughput` (the R21 probes) fails on both with the same figures, a listed miss (`throughput_phases`). On the frozen RTL: 12 of 12 for A0 and B0 | `signoff run --only lock,design,bench` (B0: `signoff run signoff/mesh_bridge_b0.toml`) | aa510a8; 18fff2a; 33c5a65 |
| Mutants caught | 85% of 30, 70% of 20 control | RTL of fa446a4, on the eleven runs other than `throughput` (outside the sign-off, which draws no mutants while a run fails: `mesh_bridge:mutants`): 96.7% (29 of 30), 100% (20 of 20). The `conflict` run's reused-entry case catches survivor 26; survivor 20 is one that no test at a replay depth of 8 reaches, by the argument in `signoff/pending`. Frozen RTL: 96.7% and 100% | `signoff run --only coverage,mutants` on a copy of the configuration without `throughput` | 4f07279; 77fe227 |
| Line and branch coverage | 90% each | RTL of fa446a4, on the eleven runs other than `throughput` (outside the sign-off: `mesh_bridge:coverage`): 99.61% and 99.14%. Frozen RTL: 99.6% and 99.3% | as above | 4f07279; 77fe227 |
| Cells | about 50,000 (estimate) | 105,309 mapped for the RTL of fa446a4, 104,438 without AO221, AO32 and OA211x2 (r18); 1.5 times the plan at most in the size check, which counts logic cells without buffers and ties (`signoff` size: pass on r11) | r17, r18 synthesis; r11 | 8172fa1; d2217a3; 3d54517 |
| Setup WNS at SS | -47 ps at placement, 0 at sign-off | r18: -147.0 ps placed (before any timing repair), +9.0 ps after the repair on the tree, -5.9 ps after hold repair, -10.9 ps on the second global route (TNS -0.07 ns); not yet measured on the routed database. r17: -101.5, -5.5, -35.5 and -16.5 ps at the same points. r11: -55.2 ps in the sign-off run on its unclean route | r18; r17; r11 and its sign-off run | 48b3f7f; 8172fa1; 3d54517 |
| Hold at SS and FF | 0 | r18: 5,369 hold buffers after the tree and 137 on the global route (r17: 5,863 and 879); before repair 1,457 endpoints from inputs, 1,765 scan inputs and 173 register paths across regions under the 5 ps margin at FF; -7.8 ps at global route. r11: -15.2 ps at SS and -9.8 ps at FF in the sign-off run | r18; r11 and its sign-off run | 48b3f7f; 3d54517 |
| Utilization | 46% | 46.1% of the 496.8 x 125.28 um core on the final database (`make utilization`) | r11 | 3d54517 |
| Spare cells | 2% of cell area, every cell within 25 um | r11: 306 um2, 1.78% of the other cells on the final database (miss, `spares_area`); every cell within 19.7 um of each spare kind (`make spares`). Sized from the final area since run r12: r14 places 382 um2 in 257 groups, 2.17% of the 17,630 um2 expected at the end, not yet measured on a final database | r11; r14 | 3d54517; 62f61ed |
| Credit-to-issue slack for B0 | at least 60 ps at SS | +224.5 ps at placement | r09 | 1f0c0bc |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,364 or 1,365 flops, 1 of 53; every chain shifts a pattern through the final netlist (`make scan-shift`) | r11 | 3d54517 |
| SLVT share | at most 25% of cells | 3.1% of the final cells (`make slvt-share`) | r11 | 3d54517 |
| Port-register skew | within 47 ps of the mean | r18 after the tree: -27.1 to 36.2 ps at SS, -13.7 to 19.8 ps at FF. r17 at global route: 42.5 ps at SS, 29.7 ps at FF (`make clock-report CLOCK_STAGE=5_1_grt`) | r18; r17 | 48b3f7f; 8172fa1 |
| Clock slew at TT | at most 60 ps | r17 at global route: 41.8 ps worst; r11 final database: 52.4 ps | r17; r11 | 8172fa1; 3d54517 |
| Spread of the `clk` tree at SS | none set (launch and capture skew) | r18 after the tree: 68.2 ps at SS (-24.6 to +43.6 ps), 48.0 ps at FF. r17 at global route: 83.8 ps at SS and 56.2 ps at FF; worst capture minus launch on a timed path at SS -75.0 ps for setup (50.1 ps of slack left) and +64.6 ps for hold | r18; r17 | 48b3f7f; 8172fa1 |
| Routing | no overflow, M1 to M7 | r18: no overflow at global route (23.5% of resources, M2 45.6%); detailed routing with 0 violations after five iterations, 52 min with pin access at 12 threads, 23.9 GB peak. r17: 38,065 violations after iteration 0 (1 h 33 min, 47.3 GB), stopped. r11: 30,846 router markers in the sign-off run of its unclean route (`mesh_bridge:routing`) | r18; r17; r11 | 48b3f7f; 8172fa1; 3d54517 |
| Static IR drop | at most 3% per rail | not measured: the IR check of the sign-off run on r11 stopped on the SPEF naming fault (`mesh_bridge:ir`); the fix is in synthesis and not yet laid out | r11, sign-off run of f8301c9 | 3d54517 |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Known weaknesses

- Run r18's route has had no working post-route ECO and no sign-off yet. Extracted, before the ECO, it reads -13.0 ps of setup at SS, -12.0 ps of hold on scan inputs and one pin at 345 ps of slew. The ECO stage's repair ran, but its incremental detailed route counted 1.56 million violations at 30% of its first iteration and was stopped; the cause is not yet found (`runs/r18_pin_access.rst`). The one `make signoff` from a clean checkout has not been run on the current flow.
- Detailed routing holds a quarter of the die's workers at once. Its memory follows how hard they are (47.3 GB in r17, 23.9 GB in r18), so a flow change that brings back hard-to-reach cells or wide clock wires brings the memory back too.
- The clock leaf balance only delays early leaves. The late side of the tree (+44 ps at SS in r18) stays, and costs hold buffers.
- Hold repair still adds about 5,500 buffers, mostly for input paths, whose minimum input delay is 0 at the register mean, and for scan links.
- CI passed in 2,387 s on its last landing (commit 8172fa1), with the function checks and the flow side by side.
- Finding R21 is open: the `throughput` run fails on A0 and B0 (see RTL freeze below). B0's routing ECO has not run on a routed A0. On the tree database of r17 the B0 read-data flop of ERROR bit 4 showed -1.5 ps of hold at placement estimates. The specification bounds a new write against a snoop stream only at the arbiter's grant (22 cycles), so the bench checks the port bounds of reads only (`review`, case 7).
- Utilization rose from 46% to 47% at global route with the three cells kept out (the own check accepts 44% to 48%).
- The design maps to about 104,400 cells against the plan's 50,000; the size check, which counts logic cells without buffers and ties against 1.5 times the plan, passed on r11.
- The full `make model` has not been run on the changed tracker model; its full run took 397 s on a loaded machine, over the five minutes aimed at.

## RTL freeze

The RTL was frozen at commit 1fc6415. From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Open at freeze were finding R19 (a woken replay can be held back by back-to-back snoops to its bank for as long as they last) and finding R21 (full-duplex throughput falls to 2.085 to 2.192 cycles a line in some snoop patterns, and to 4.0 with repeated lines).

One batch of changes followed, at commit fa446a4 (`runs/r16_rtl_batch.rst`):

| Change | Reason |
|---|---|
| The replay candidate ages like a new request and takes the aged flag for its bank after 16 cycles | finding R19; bench run `review`, case 6, fails on the frozen RTL |
| Retires reach the tracker a cycle ahead and are decoded per quarter of the retire map beside it | the worst setup path of r11 to r13, -55.2 ps at SS in the sign-off run of r11 (`retire_write_txnid` to `retire_location_next`, through a 72-load decode net) |
| The merger's snooped mark is set from flops a cycle later | the snooped lookup, -56 and -108 ps in trial placements |

Finding R21 keeps its cause: a fairer turn between new reads and writes recovered the snoop probes but broke the rereads of the `conflict` run, so the probes stay in the bench as run `throughput`, failing.

The outline follows from the cell area of run r10 at global route, where no cell is added after it (fill is left out):

| Figure | Value |
|---|---|
| Standard cells, with spares, taps, clock and repair buffers | 17,624 um2 |
| Macros (4 of 33.25 x 46.80 um, 17 of 8.36 x 33.60 um) | 11,000 um2 |
| Core area at 46% utilization | 62,226 um2 |
| 4:1 core | 498.8 x 124.7 um |

Run r11 lays out this outline: the floorplan takes the core area of 62,226 um2 (`core_area_target` in `flow/config.tcl`) at the 2.16 um height step, a core of 496.8 x 125.28 um and a die of 501.12 x 129.6 um (64,945 um2), where the final database measures 46.1%. The locked limits hold the die to at most 65,000 um2 (`die_area_um2`).

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`) and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mesh_bridge.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model tests, four-state reset check, `signoff --only lock,design,bench,mutants` and `--only coverage` as two calls side by side, synthesis through placement with the placed-database and floorplan checks, and `signoff --early` on the placed database, all started at once. `.ci/run` installs what it needs and calls it. |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | One flow stage each; a stage is redone when the content of its inputs changes. `grt` is global routing with the repairs around it (`5_1_grt.odb`), `route` detailed routing from its guides, always at twelve threads (`ROUTE_THREADS`). Databases go to `build/mesh_bridge/` (`RESULTS=build/NAME` puts a run elsewhere). |
| `make eco` | The post-route ECO stage on `5_route.odb`: extraction, repair of setup, hold, slew and capacitance on the extracted parasitics, and detailed routing of the touched nets only (`5_2_eco.odb`, which `make final` reads). On r18 its incremental route went wrong (1.56 million violations at 30% of its first iteration) and was stopped. |
| `make density-map`, `make marker-map` | The standard-cell density of the placed DEF in 5 um bins, and the router's markers (`DRC_REPORT=`, the stage's report by default), as two pictures of one frame with their tables. The marker map also counts the markers on M1, V1 and M2 by the cell under them. |
| `make route-picture` | The routed signal wiring from the final DEF, without fill and supply nets: the whole die and a window (`ROUTE_WINDOW=x0,y0,x1,y1` in um). |
| `DROUTE_END_ITER=N make route` | Detailed routing ends after its iteration N and keeps that result; `DROUTE_SNAPSHOT_DIR=DIR` writes the router's database after each iteration. Run r11's database is the snapshot after iteration 0 at `THREADS=8`, where `DROUTE_END_ITER=0` stops the router (not rerun that way). |
| `make model` | The two Murphi models (outside CI; about twelve minutes with two threads for the full runs before the replay age limit, not timed since). |
| `make xcheck` | The four-state reset simulation in Icarus. |
| `signoff run signoff/mesh_bridge.toml` | The full sign-off, once a routed database and GDS exist. |
| `make signoff` | Builds to GDS, then runs the full sign-off and every own check (four-state reset, scan shift through every chain, clock report, SLVT share, utilization, spare distance, floorplan rules, hand-off views) with the bad-input case of each, and prints a table; only `SIGNOFF PASS` counts as a pass. |
| `make views` | Writes the hand-off views of the final database to `build/mesh_bridge/views/` (LEF, pin order, SDC of both modes, Liberty at SS and FF, netlist, SPEF and GDS) and checks their pins, supply straps, obstructions and the clock-to-output arc at both corners. |
| `make views-case` | Breaks a copy of the views (one pin, the M3 obstruction, a sourced file in the SDC, the slow Liberty view copied over the fast one) and expects `scripts/check_views.tcl` to fail on the six rules of `tests/cases/views/expected_failures.txt`. |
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
