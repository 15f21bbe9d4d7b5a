# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Routed mesh_bridge, run r24 after the post-route ECO: signal wiring on M2 to M7, with the tracker banks in the request band and the SRAM columns along the north and south edges](runs/r24_final.png)

The signal wiring of the final database of run r24 (496.8 x 125.28 um core in a 501.12 x 129.6 um die), the RTL at the head, from a clean checkout, without fill and supply nets; macros are drawn as outlines (`make final`, commit 7619f30); run r25, the `make signoff` of commit 2181d70, rebuilt this layout unchanged. Earlier pictures: run r23's final database `runs/r23_final.png`, run r22's `runs/r22_final.png`, run r18's `runs/r18_final.png`, the placement of run r17 `runs/r17_placement.png`, and the marker map that led to run r18 `runs/r17_markers.png`.

## Status

A0 and B0 are **signed off**: run r25, one `make signoff` of commit 2181d70 from a clean checkout (`runs/r25_make_signoff.rst`), built A0 to GDS, B0 from it and the views of both, and ended **SIGNOFF PASS** for A0 (`signoff run signoff/mesh_bridge.toml --record`, 30 checks passed, 8,271 s) and **SIGNOFF PASS** for B0 (`signoff run signoff/mesh_bridge_b0.toml --record`, 30 checks passed, 8,101 s); every own check and bad-input case passed (0 of 23 rows failed, 315 minutes). Their figures are in `runs/signoff.csv`. Release 1.0 is not made: `signoff run --release` is held back by the one miss listed in `signoff/pending`, the setup at placement (-77.1 ps at SS against the plan's -47 ps, `placement_setup`).

The layout that r25 builds is run r24's, figure for figure (`runs/r24_clean_call.rst`): the RTL at the head synthesises to another netlist than run r23's (the RTL differs only in the write's replay yield at replay depths above 8), and r24 was the first layout of it. A `make signoff` of the head as it stood at commit d50d855 stopped in the post-route ECO's first repair session (GRT-0703, when a removed buffer's routed nets were joined), and every row after the layout failed on the missing final database; the ECO now removes buffers before the router's incremental mode opens, and judges its hold swaps in the apply session on the SPEF read once.

B0 is rebuilt from the final A0 database by `make b0-layout` (27 minutes in r25): spares only rewired, no cell added, moved or resized, and the sign-off's `frozen` check finds ports, pins, pin order, outline, placement, base layers and clock tree equal to A0's. The credit change reaches the two-credit net through spare inverters `spare_249_inverter_0` and `_1`, and the flag's flop is `spare_256_flop_1` in chain 0. The credit-to-issue path has 150.8 ps on A0 and 164.4 ps on B0 at SS on extracted parasitics (`make b0-credit-slack`), against the plan's 60 ps.

The committed views of A0 (`views/a0/`) and B0 (`views/b0/`) come from run r24 (commit e565cb0), and r25's sign-off runs found them equal to the views that it built (`rebuilt`, 6 of 6 on each). A clean `make signoff` can pass `rebuilt` only while the committed views come from the layout that it builds, so a change to the RTL or the flow needs a layout and a commit of its views before that call. The LEF, pin-order and both SDC views of A0 and B0 are equal but for their first line, which names the database; the Liberty views have the same area (28,903.3 um2) and differ in their timing tables.

Where a row below gives A0 and B0 alike, both sign-off runs measured the same figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0, A0 and B0 | bench `workload` in r25 sign-off runs | 2181d70 |
| Write throughput | at most 2.0 cycles per line | 2.0, A0 and B0 | bench `workload` in r25 sign-off runs | 2181d70 |
| Read request latency | at most 6 cycles | 5, A0 and B0 | bench `latency` in r25 sign-off runs | 2181d70 |
| Bench runs | all pass | A0 and B0: 16 of 16 on RTL and 24 of 24 on the layout netlists (`bench`, `gatesim`), with the bench cases of the five faults of `runs/r22_rtl_faults.rst` and of the write's replay yield | r25 sign-off runs | 2181d70 |
| Mutants caught | 85% of 30, 70% of 20 control | A0 and B0: 96.7% (29 of 30), 100% (20 of 20). The survivor is 20 (`rtl/replay_queue.sv` line 262, a new read compared with a write parking into entry 7), which no test at a replay depth of 8 reaches by the argument in `runs/r20_rtl_r21.rst`, which no proof has checked | r25 sign-off runs | 2181d70 |
| Line and branch coverage | 90% each | A0 and B0: 99.64% of lines (1,639 of 1,645) and 99.47% of branches (753 of 757) | r25 sign-off runs | 2181d70 |
| Cells | about 50,000 (estimate) | 107,808 synthesized (A0 and B0), 101,259 without buffers and ties (B0 101,283), against the size check's 1.5 times the plan; 126,612 placed in the final database without taps, fill and macros | r25 sign-off `size`, `placement` | 2181d70 |
| Setup at SS | -47 ps at placement, 0 at sign-off | sign-off: +5.57 ps in A0 and in B0 (`u_mesh_receive.rsp_in_txnid[0]/QN` to `u_mesh_receive.rsp_ok[7]/D`). Placed: -77.1 ps on ideal clocks before any repair (`u_axi_port.w_head[394]/D`, TNS -13,249.7 ps), a **miss** of the plan's -47 ps, listed in `signoff/pending` | r25 sign-off `slack`; r25 placement (equal to r24's) | 2181d70 |
| Hold at SS and FF | 0 | A0 and B0: +2.84 ps at FF (`axi_wdata[367]` to `u_axi_port.w_spare[367]/D`), +6.27 ps at SS (`axi_wstrb[35]` to `u_axi_port.w_spare[547]/D`); 6,332 hold buffers | r25 sign-off `slack`; `make clock-report` in r25 | 2181d70 |
| Utilization | 46% | 47.2% of the 496.8 x 125.28 um core on the final database (`make utilization`, check band 44% to 48%) | r25 | 2181d70 |
| Spare cells | 2% of cell area, every cell within 25 um | 397 um2 in 267 groups, 2.24% of the other cells; every cell within 18.3 um of each spare kind (`make spares`) | r25 | 2181d70 |
| Credit-to-issue slack for B0 | at least 60 ps at SS | worst setup slack through the credit buffer's output on extracted parasitics (`make b0-credit-slack`): 150.8 ps on A0, 164.4 ps on B0 with the buffer on the two-credit net through two spare inverters | r25 databases, after the target | 2181d70 |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,386 or 1,387 flops, 1 of 53; every chain shifts a pattern through the final netlists of A0 and B0 (`make scan-shift`). B0 adds the flag flop `spare_256_flop_1` to chain 0 | r25 | 2181d70 |
| SLVT share | at most 25% of cells | 2.0% of the final cells (2,519 of 126,612, `make slvt-share`) | r25 | 2181d70 |
| Port-register skew | within 47 ps of the mean | 41.4 ps at SS and 22.5 ps at FF (`axi_rdata_reg[109]`), with and without the scan ports (`make clock-report CLOCK_STAGE=6_final`). The sign-off's port skew: 38.2 ps at SS, A0 and B0 | r25; r25 sign-off `clocks` | 2181d70 |
| Clock slew at TT | at most 60 ps | 43.6 ps worst (`u_axi_port.w_head[508]/CLK`), A0 and B0 | r25 (clock report and sign-off) | 2181d70 |
| Spread of the `clk` tree | none set (launch and capture skew) | 79.5 ps at SS, 52.6 ps at FF; worst capture minus launch on a timed path -63.6 ps for setup at SS (51.8 ps of slack left) and +38.9 ps for hold at FF (5.5 ps left) | r25 (`make clock-report`) | 2181d70 |
| Routing | no overflow, M1 to M7 | no overflow at global route; detailed route 0 violations (22 min 39 s at twelve threads, 24.7 GB peak); ECO routes 0 violations; sign-off `routing` passes (0 violations, 0 opens and shorts, 1,042,366 um of wire, 1,319,600 vias; B0 1,042,478 um) | r25 | 2181d70 |
| DRC and LVS | the kit's deck, traced connectivity | A0 and B0 alike: no marker beyond the 16 rules that stock blocks break (49,750 of those) on the 133 windows that the check draws; every pin traced to its net, no open or short | r25 sign-off `drc`, `lvs` | 2181d70 |
| Static IR drop | at most 3% per rail | A0 and B0: 2.75% on VSS (19.2 mV) and 2.41% on VDD, from 276 feed points, at 234.3 mW for the workload (170.2 mW of it the SRAMs' estimate) | r25 sign-off `power`, `ir` | 2181d70 |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Known weaknesses

- Partial writes beside a read stream that the agent does not pace share the full DAT receive channel about as their 32 merger slots share with the reads' 96: reads at about 2.6 cycles a line and partial writes at about 8.5; only reads paced to the writes give both streams four cycles a line.
- A stream that has been idle for more than 16 cycles gets no share of the replay queue held for it, so when it comes back it waits for the other stream's entries to drain.
- The post-route ECO sends a net back to the router whenever a cell on it changes other than by a threshold swap, and the resizer's estimate of a changed net can miss its routed wire by much: in r20 an input swap and an upsize on the 91-pin AW valid decode net took it from 89 to 137 ps of wire, and in r21 the second pass's one slew buffer on that net cost 7.3 ps once routed. The stage therefore swaps thresholds first and repairs in two passes on extracted routes (`runs/r21_eco.rst`); it does not bound what the last routed pass can lose.
- The AW and W valid input paths are the block's worst setup paths before the post-route ECO in every layout: `axi_awvalid` passes two hold buffers (about 54 ps at SS), put there for other loads of the port, before it reaches the 91-pin decode net to the spare registers, whose clock arrives 72 ps before the edge that the port's input delay is counted from (485 against 557 ps at SS in r21). Neither the hold buffers' place nor that leaf's arrival has been changed. In r24 the W valid path into `u_axi_port.w_spare[573]` read -6.69 ps after the ECO's threshold swaps, with every cell on it SLVT, and only the removal of four buffers closed it.
- The tracker model's full runs take 2,036 s (`tracker`) and 2,594 s (`tracker_depth2`) with the stream shares and the replay yield, over the five minutes aimed at.
- On the tracker model with the stream shares, removing rule 7 (new requests wait only while the queue is full) finds no error at two or at three queue entries, so the model no longer shows that rule needed; `make model` ends with an error naming both runs (`doc/protocol_models.rst`). The RTL keeps the rule.
- `make signoff` from a clean checkout takes over five hours: 315 minutes in r25 (the layout 142, then the A0 and B0 sign-off runs side by side, 138 and 135 minutes), against 6 h 35 min in r19. The first call on the scripts of commit d50d855 stopped in the ECO after 81 minutes (GRT-0703), and every later row failed on the missing final database.
- The flow gives the credit-to-issue path no margin of its own, so the 60 ps that the plan asks of A0 comes from each placement: 150.8 ps in r25 (164.4 ps on B0), 77.8 ps in r23 (74.8 ps on B0) and 86.5 ps in r22 (124.6 ps on B0), but 55.1 ps in r18 (36.0 ps on B0).
- The ECO route visits every worker of the die in its first two iterations, so even a change of a few nets takes 12 to 28 minutes with pin access and up to 29.9 GB on the filled B0 database (r22: 11 min 43 s of detailed route).
- Detailed routing holds a quarter of the die's workers at once. Its memory follows how hard they are (47.3 GB in r17, 23.9 GB in r18), so a flow change that brings back hard-to-reach cells or wide clock wires brings the memory back too.
- The clock leaf balance only delays early leaves. The late side of the tree stays (79.5 ps of spread at SS on r25's final database), and costs hold buffers: 6,332 in r25, mostly for input paths, whose minimum input delay is 0 at the register mean, and for scan links. The scan stitching by location can end a chain on a late leaf; the flow then moves the end to the closest of the chain's last 16 flops, which in r23 left chain 2's end 39.8 ps from the port-register mean at SS against a limit of 47.2 ps, and a chain whose last 16 flops all lie on late leaves would still miss.
- In the ECO's swap sessions the router's incremental mode, which the swaps need open, takes the wires off every swapped cell's nets. Passes 1 and 2 route those nets again in their repair sessions, together with the repair's new nets (387 and 29 nets without wires in r23, not told apart), so what their swaps were judged on is not the route that follows; only the last session's swaps are applied in a session that keeps the wires.
- The B0 stage reports the hold slack of its new paths on placement estimates and does not stop on a miss: in r23's first B0 it read -5.1 ps at the read-data flop of bit 4, and the sign-off -6.9 ps at FF. With the two inverters the stage reads +5.3 ps there; only the sign-off judges the extracted result.
- The ECO removes buffers only once in each repair session, before the router's incremental mode opens; the later setup repair of that session runs without buffer removal, since with the mode open a removed buffer's routed nets are joined at its pins and the session stops where a route has no segment end there (GRT-0703). A path that needs a buffer removed after the first repair pass is left to the other moves.
- An ECO session's memory grows with each read of the SPEF (1.16 GB for each read of both corners on r24). The swap sessions read it once after each of at most four rounds of swaps, and the apply session twice; the hold swaps are judged in the apply session on the SPEF read once, not after each trial.
- The ECO's hold repair can report an endpoint met that its routed result still misses: in r22 the second pass reported a scan link of the splitter met after inserting two hold buffers, none of them on that link's net, and the extracted route still read -0.77 ps at FF (the sign-off's timing read -0.8 ps). The last swap session's threshold swap of the launching register mended it; the cause in the repair has not been found, and a miss whose register has no slower threshold would stay.
- CI (`.ci/run`, `make ci`) runs the function checks and the flow side by side: on commit 2181d70 it passed in 1,478 s, over the aim of 20 minutes.
- The interface bounds a single-line read (24 cycles) and a single-line write (27 cycles) at the ports against a snoop stream, but the bench checks the read's bounds only (`review`, case 7). The bounds rest on the derivation in the specification's section Age limit; the tracker model checks them at its age limit of 4 with the read-write turn left free.
- The bench runs at the design's `REPLAY_DEPTH` of 8 only. The write's replay yield differs between a depth of 8 and greater depths; its rule was chosen from the bench's `conflict` and `throughput` runs built at depths 9, 10, 11, 12, 14, 16, 20, 27 and 32 outside the project (each passed, with the throughput run's streams after a reset of the core at P = 5, 6 and 12 two-line bursts added), and no other depth has been tried.
- The turn rule for streams that park (finding R21) was chosen from trials on the bench's probes (`runs/r20_rtl_r21.rst`); it is a heuristic of 16 cycles, and other repeat patterns than the bench's may still fall short of one line every two cycles for the stream of distinct lines.
- The design maps to 107,808 cells against the plan's 50,000; the size check, which counts 101,259 logic cells without buffers and ties against 1.5 times the plan, passes.

## RTL freeze

The RTL was frozen at commit 1fc6415. From there on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded in `runs/`. Open at freeze were finding R19 (a woken replay can be held back by back-to-back snoops to its bank for as long as they last) and finding R21 (full-duplex throughput falls to 2.085 to 2.192 cycles a line in some snoop patterns, and to 4.0 with repeated lines).

One batch of changes followed, at commit fa446a4 (`runs/r16_rtl_batch.rst`):

| Change | Reason |
|---|---|
| The replay candidate ages like a new request and takes the aged flag for its bank after 16 cycles | finding R19; bench run `review`, case 6, fails on the frozen RTL |
| Retires reach the tracker a cycle ahead and are decoded per quarter of the retire map beside it | the worst setup path of r11 to r13, -55.2 ps at SS in the sign-off run of r11 (`retire_write_txnid` to `retire_location_next`, through a 72-load decode net) |
| The merger's snooped mark is set from flops a cycle later | the snooped lookup, -56 and -108 ps in trial placements |

In that batch, a fairer turn between new reads and writes recovered the snoop probes of finding R21 but broke the rereads of the `conflict` run, so the probes stayed in the bench as run `throughput`, failing.

A second change followed for finding R21 (`runs/r20_rtl_r21.rst`), in `rtl/hazard_tracker.sv` only:

| Change | Reason |
|---|---|
| The issue queue has six entries instead of four, and its room count is two bits wider | its room counts the lookups that will park, so beside a stream that repeats its lines REQ idled (reads 2.061 to 2.065 cycles a line beside repeated writes, writes 4.0 beside repeated reads) |
| A write that waits while a read is granted takes the turn, even when its own bank was busy | with snoops moving the streams off each other's bank phase, reads took five of eight requests until the merger's read slots were full (writes 2.085 to 2.192) |
| While the issue queue has room for two, the stream whose requests parked in the last 16 cycles gives the turn | the lookups, not REQ, bound the streams there, and the rereading stream won the bank ties (writes 2.151 beside single-line rereads) |

All twelve probes of run `throughput` and the `conflict` run's rereads pass on this RTL, A0 and B0.

A third set of changes mends five faults found against the specification (`runs/r22_rtl_faults.rst`). Each has a bench case that fails on the RTL before it:

| Change | Reason | Bench case |
|---|---|---|
| A line that has answered a snoop with SnpRespData answers later snoops with SnpResp, state I (`rtl/response_merger.sv`) | the message model's ownership rule; a second snoop got the stale merged line | `snoop_window`, second snoop 1, 3 or 6 cycles after the first |
| `axi_port` takes a W beat only for a burst that the splitter has taken, and IDLE counts the beats still owed | a drain reported DRAINED while W beats waited for a refused AW, and the W channel came out of step after the reset | `resets`, drain with W beats ahead of their AW |
| CompAck takes the next RSP credit once a SnpResp has left while it waits | a snoop stream held CompAck, and with it every B, for as long as it lasted | `credits`, CompAck against a snoop stream with one RSP credit |
| Partial lines pass a five-stage merge pipeline with a four-entry CompAck queue, so merges overlap | one merge at a time took seven cycles or more a line (9.7 cycles a line beside reads) | `throughput`, partial writes beside reads |
| Each stream may hold at most `REPLAY_DEPTH` - 2 replay entries while the other is active, the replay room counts only the lookups that park, and a replay that has taken the new read's bank yields that bank until the read is granted | a stream that repeats its lines filled the queue and held back a stream of distinct lines (4.12 and 6.65 cycles a line), and replays running one bank ahead of a read stream held it at 2.12 | `throughput`, distinct streams beside streams that repeat 1, 2, 3 or 8 bursts |

A fourth change gives the new write a yield of its own. Run r23 (`runs/r23_layout.rst`) lays out the RTL of commit 5be95c8, where the write's yield has the rule of a depth of 8 at every depth; the RTL at the head adds the rule for greater depths, and at the design's depth of 8 its logic is the same, which the sign-off's `equiv` and `rtl` checks prove for the layout:

| Change | Reason | Bench case |
|---|---|---|
| At a depth of 8, once the replay candidate's claim has kept the new write from its bank, the replay candidate yields that bank until the write's next grant; at greater depths the write's yield starts and ends as the read's does (`rtl/hazard_tracker.sv`) | the replays of a read stream that repeats six four-line bursts or twelve two-line bursts ran one bank ahead of a stream of distinct writes and held it at 2.119 cycles a line at the mesh | `throughput`, distinct writes beside reads that repeat 1 to 6 four-line bursts, and 4, 6 and 12 two-line bursts after a reset of the core, counted at the mesh |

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
| `make eco` | The post-route ECO stage on `5_route.odb`, at the route stage's twelve threads, in seven sessions (`flow/eco.tcl`, `flow/eco_apply.tcl`): extraction (it drops the router's patches, so it runs alone); threshold swaps only, with the SPEF read again after each round; removal of buffers on setup paths before the router's incremental mode opens, then repair of slew, capacitance, any setup left and hold on that SPEF with the detailed route of the touched nets and of the nets that the swaps left without wires; the swap and repair sessions again on the first pass's extracted result, with margins of 0; a last swap session, for setup only, which writes its swaps; and a session of the database alone that applies them to the second pass's routed database, mends hold under the 3 ps margin by a slower threshold on the launching register or, on a path from a port, on the path's cells, gives the driver of any pin over the slew limit on the extracted routes a faster threshold, and stops on a pin still over the limit or a net without a wire (`5_2_eco.odb`, which `make final` reads; the final stage stops on a net without a wire too). About 100 minutes in r21 by its session logs, not timed as one call (`runs/r21_eco.rst`). |
| `make density-map`, `make marker-map` | The standard-cell density of the placed DEF in 5 um bins, and the router's markers (`DRC_REPORT=`, the stage's report by default), as two pictures of one frame with their tables. The marker map also counts the markers on M1, V1 and M2 by the cell under them. |
| `make route-picture` | The routed signal wiring from the final DEF, without fill and supply nets: the whole die and a window (`ROUTE_WINDOW=x0,y0,x1,y1` in um). |
| `DROUTE_END_ITER=N make route` | Detailed routing ends after its iteration N and keeps that result; `DROUTE_SNAPSHOT_DIR=DIR` writes the router's database after each iteration. Run r11's database is the snapshot after iteration 0 at `THREADS=8`, where `DROUTE_END_ITER=0` stops the router (not rerun that way). |
| `make model` | The two Murphi models and their rule-removed runs (outside CI; the full tracker runs take 2,036 s, 2,594 s and 2,082 s at four threads). `MODEL_RUNS="NAME ..."` makes only the runs named and adds their lines to `build/model/summary.txt`. |
| `make xcheck` | The four-state reset simulation in Icarus. |
| `signoff run signoff/mesh_bridge.toml` | The full sign-off, once a routed database and GDS exist. |
| `make signoff` | Builds A0 to GDS with B0 synthesis and the four-state reset check beside it, then runs two branches side by side: A0's views, its sign-off run with `--record` and its own checks; and B0's layout from the final A0 database, its views, its sign-off run with `--record` and its own checks (scan shift through every chain of both revisions, the B0 cones, clock report, SLVT share, utilization, spare distance, floorplan rules, hand-off views, each with its bad-input case). It prints a table with each row's wall time; only `SIGNOFF PASS` counts as a pass. Runs r19 and r25 are such calls from a clean checkout; in r25 no row failed (`runs/r25_make_signoff.rst`). |
| `make views` | Writes the hand-off views of the final database to `build/mesh_bridge/views/` (`VIEWS_INPUT=build/b0/6_final.odb` for B0: `build/b0/views/`): LEF, pin order, SDC of both modes, Liberty at SS and FF, netlist, SPEF and GDS, and checks their pins, supply straps, obstructions and the clock-to-output arc at both corners. The small text views are committed under `views/a0/` and `views/b0/`, and the sign-off's `rebuilt` check holds them equal to the built ones. |
| `make views-case` | Breaks a copy of the views (one pin, the M3 obstruction, a sourced file in the SDC, the slow Liberty view copied over the fast one) and expects `scripts/check_views.tcl` to fail on the six rules of `tests/cases/views/expected_failures.txt`. |
| `make clock-report CLOCK_STAGE=6_final` | Port-register arrival against the mean, insertion delay, SRAM clock lead and hold buffers at SS and FF, clock slew at TT. |
| `make b0-rtl` | Copies `rtl/` to `build/b0/rtl/`, applies `eco/b0_rtl.patch` with no fuzz and writes `build/b0/design.json` for the copy. |
| `make b0-synth` | Synthesizes the B0 RTL to `build/b0/1_synth.v`, the netlist that the B0 layout is proved against. |
| `signoff run signoff/mesh_bridge_b0.toml` | The B0 sign-off, with the A0 limits and the routed A0 database as the frozen start. |
| `make b0-layout` | Runs the B0 ECO scripts (`eco/b0.tcl`) on the final A0 database: spares rewired only, the touched nets routed again, then A0's GDS and extraction steps (`build/b0/`). |
| `make b0-cones`, `make b0-credit-slack` | Proves the logic that the scripts changed against the B0 RTL; reports the setup slack at SS of the credit-to-issue path on the extracted A0 and B0. |

## Layout of the repository

- `rtl/` the RTL, one module per file, and `sim/` the behavioural models of the macros and the clock-gate cell
- `tb/` the self-checking bench, `model/` the reference model and the Murphi models, `tests/` the project's own tests and cases
- `constraints/` one SDC per mode (`func`, `shift`), `flow/` the flow scripts by stage, `scripts/` the project's own checks
- `signoff/` the sign-off configurations of A0 and B0 and the locked limits
- `eco/` the B0 RTL patch and the B0 ECO scripts
- `views/` the committed text views of A0 and B0 (generated by `make views`)
- `doc/` the specification, the interface note, the design review and the integration notes
- `runs/` the table of runs and a record of each run that decided something
