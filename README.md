# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Placed mesh_bridge, run r11: tracker banks in the request band, write-buffer row under the north edge, merger row over the south edge](runs/r11_placement.png)

The placed design of run r11 (496.8 x 125.28 um core, the outline of the RTL freeze), the frozen RTL. Macros are orange, standard cells blue and spare groups green. The routed GDS of the same run is `runs/r11_routed.png`.

## Status

Revision A0 is **not signed off**. The RTL is frozen at commit 1fc6415 (see RTL freeze below). Run r11 took it from an empty build folder through placement, clock tree, global routing (no overflow), detailed routing, fill, GDS and extraction, on the outline recorded at freeze. Its detailed routing was stopped after the router's first iteration (2 h 24 min at eight threads) with 45,975 rule violations in it, so the layout is fully routed but not clean, and every layout and timing figure below comes from that unclean route. The full sign-off run on this layout (`signoff run signoff/mesh_bridge.toml --record`, commit f8301c9) reached its verdict, **SIGNOFF FAIL**: 21 checks passed (among them lock, size, structure, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL match, crossings, placement, grid, clocks, sdc, constrained, exceptions, corners, macros, goals and faults); routing (30,846 router markers, 4,561 shorts), slack (setup -55.2 ps, hold -15.2 ps), electrical (214 pins over the slew limit, 82 ports without a buffer), parasitics, power and IR failed; DRC and LVS are open with their rows. Power, IR and parasitics failed on a naming fault: 894 flops carried the names of the output-bus nets they drive, so the SPEF's nodes of those nets read as pins of the flops. Synthesis, global routing and placement now fix the naming, the slow decode net and the port buffers, but no layout has those fixes yet: run r12 (the spare sizing) lost its detailed route to the memory limit at over 80% of the router's first iteration, and run r13 has reached placement only. `runs/r11_routed_pass.rst` and `runs/r12_route_oom.rst` give the details. Revision B0 has its RTL patch, synthesis and sign-off configuration (`eco/b0_rtl.patch`, `make b0-rtl b0-synth`, `signoff/mesh_bridge_b0.toml`); its routing ECO has not run. Every open item is in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Write throughput | at most 2.0 cycles per line | 2.0 | bench `workload`, A0 and B0 | 33c5a65 |
| Read request latency | at most 6 cycles | 5 | bench `latency`, A0 and B0 | 33c5a65 |
| Bench runs | all pass | 12 of 12 on the A0 RTL; 12 of 12 on the B0 RTL with `MESH_BRIDGE_B0` (`signoff/mesh_bridge_b0.toml`) | `signoff run --only lock,design,bench` and the B0 configuration's `--only design,bench` | 33c5a65 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 100% (20 of 20); survivor 19 compares replay entry 7, which no granted read can use at depth 8 | `signoff run --only coverage,mutants` | 77fe227 |
| Line and branch coverage | 90% each | 99.6% and 99.3% (1,511 of 1,517 lines, 677 of 682 branches) | `signoff run --only coverage,mutants` | 77fe227 |
| Cells | about 50,000 (estimate) | 102,727 mapped at REPLAY_DEPTH 8; 1.5 times the plan at most (`signoff` size: pass) | r11 | 3d54517 |
| Setup WNS at SS | -47 ps at placement, 0 at sign-off | -294.8 ps placed, +6.9 ps after the tree, -8.9 ps at global route, -55.2 ps on the extracted unclean route and in the sign-off run (`u_hazard_tracker.retire_location_next`, 274 endpoints short) | r11, sign-off run of f8301c9 | 3d54517 |
| Hold at SS and FF | 0 | 5 ps margin met on estimates before global route (842 and 296 buffers); -15.2 ps at SS and -9.8 ps at FF in the sign-off run on the unclean route (`axi_wstrb[44]` to the AXI W skid register) | r11, sign-off run of f8301c9 | 3d54517 |
| Utilization | 46% | 46.1% of the 496.8 x 125.28 um core on the final database (`make utilization`) | r11 | 3d54517 |
| Spare cells | 2% of cell area, every cell within 25 um | 306 um2, 1.78% of the other cells on the final database (miss, `spares_area`); every cell within 19.7 um of each spare kind (`make spares`). Sized from the final area since run r12: 363 um2, 2.06% of the area expected at the end, not yet measured on a final database | r11; r12 | 3d54517; 284819f |
| Credit-to-issue slack for B0 | at least 60 ps at SS | +224.5 ps at placement | r09 | 1f0c0bc |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,364 or 1,365 flops, 1 of 53; every chain shifts a pattern through the final netlist (`make scan-shift`) | r11 | 3d54517 |
| SLVT share | at most 25% of cells | 3.1% of the final cells (`make slvt-share`) | r11 | 3d54517 |
| Port-register skew | within 47 ps of the mean | 38.5 ps at SS, 29.2 ps at FF on the final database (`make clock-report CLOCK_STAGE=6_final`) | r11 | 3d54517 |
| Clock slew at TT | at most 60 ps | 52.4 ps worst on the final database | r11 | 3d54517 |
| Routing | no overflow, M1 to M7 | no overflow at global route (22% of resources); detailed routing stopped after iteration 0 with 45,975 violations, 30,846 router markers in the sign-off run (miss, `routed_layout`, `mesh_bridge:routing`); r12's detailed route killed for memory | r11; r12 | 3d54517; 284819f |
| Static IR drop | at most 3% per rail | not measured: the IR check of the sign-off run on r11 stopped on the SPEF naming fault (`mesh_bridge:ir`); the fix is in synthesis and not yet laid out | r11, sign-off run of f8301c9 | 3d54517 |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Known weaknesses

- Detailed routing of this design takes 1 to 2.5 hours for the router's first iteration at eight threads and grows to about 46 GB of the machine's 48; nothing else heavy can run beside it (run r12 lost its route that way). No iteration after the first has been run.
- The regional clock trees under the spine's taps differ by a buffer level, so a register under a deeper tree launches up to about 100 ps after one under a shallower tree at SS; the tap balance evens out the mean arrival of each region only (run r12).
- CI took 4,879 s on its last run, with the function checks and the flow in series, against an aim of 20 minutes; they now run side by side, which has not been timed yet. Placement alone takes about 35 minutes at eight threads.
- Findings R19 and R21 are open (see RTL freeze below). B0's routing ECO has not run, since there is no clean A0 route to start from.
- The design maps to about 102,700 cells against the plan's 50,000; the size check, which counts logic cells without buffers and ties against 1.5 times the plan, passes.
- The routed picture (`runs/r11_routed.png`) shows the whole die, where the wiring cannot be made out.

## RTL freeze

The RTL is frozen at commit 1fc6415. From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Open at freeze: finding R19 (a woken replay can be held back by back-to-back snoops to its bank for as long as they last) and finding R21 (full-duplex throughput falls to 2.085 to 2.192 cycles a line in some snoop patterns, and to 4.0 with repeated lines).

The outline follows from the cell area of run r10 at global route, where no cell is added after it (fill is left out):

| Figure | Value |
|---|---|
| Standard cells, with spares, taps, clock and repair buffers | 17,624 um2 |
| Macros (4 of 33.25 x 46.80 um, 17 of 8.36 x 33.60 um) | 11,000 um2 |
| Core area at 46% utilization | 62,226 um2 |
| 4:1 core | 498.8 x 124.7 um |

Run r11 lays out this outline: the floorplan takes the core area of 62,226 um2 (`core_area_target` in `flow/config.tcl`) at the 2.16 um height step, a core of 496.8 x 125.28 um and a die of 501.12 x 129.6 um, where the final database measures 46.1%. The outline is still to join the limits as a goal on `die_area_um2`.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`) and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mesh_bridge.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model tests, four-state reset check, `signoff --only lock,design,bench,coverage,mutants` (coverage from RTL freeze on), synthesis through placement with the placed-database and floorplan checks, and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | One flow stage each; a stage is redone when the content of its inputs changes. `grt` is global routing with the repairs around it (`5_1_grt.odb`), `route` detailed routing from its guides. Databases go to `build/mesh_bridge/` (`RESULTS=build/NAME` puts a run elsewhere). |
| `DROUTE_END_ITER=N make route` | Detailed routing ends after its iteration N and keeps that result; `DROUTE_SNAPSHOT_DIR=DIR` writes the router's database after each iteration. Run r11's database is the snapshot after iteration 0 at `THREADS=8`, where `DROUTE_END_ITER=0` stops the router (not rerun that way). |
| `make model` | The two Murphi models (outside CI, about twelve minutes with two threads for the full runs). |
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
