# mesh_bridge

`mesh_bridge` connects one AXI4 agent (512-bit data, 52-bit addresses) to one stop of the processor's coherent mesh (request, snoop, response and data channels with 256-bit data flits). It splits bursts into 64-byte line requests, keeps two requests to one line apart in a hazard tracker with a replay queue, buffers write lines and packs them into flits against credits, and joins returning data, responses and partial-write bytes into completions. It is one flat ASAP7 block at 1.06 GHz with 21 SRAM macros, placed as a 4:1 strip between the mesh stop (north) and the agent (south).

![Routed mesh_bridge, run r24 after the post-route ECO: signal wiring on M2 to M7, with the tracker banks in the request band and the SRAM columns along the north and south edges](runs/r24_final.png)

The signal wiring of the final database of run r24 (496.8 x 125.28 um core in a 501.12 x 129.6 um die), the RTL at the head, from a clean checkout, without fill and supply nets; macros are drawn as outlines (`make final`, commit 7619f30). Earlier pictures: run r23's final database `runs/r23_final.png`, run r22's `runs/r22_final.png`, run r18's `runs/r18_final.png`, the placement of run r17 `runs/r17_placement.png`, and the marker map that led to run r18 `runs/r17_markers.png`.

## Status

The design is **not signed off** as the requirements define it, and release 1.0 is not made: no `make signoff` from a clean checkout of the head has passed. From a clean checkout the flow builds run r24 (`runs/r24_clean_call.rst`): the RTL at the head synthesises to another netlist than run r23's, so r24 is a layout of its own. A `make signoff` of the head as it stood (commit d50d855's scripts) stops in the post-route ECO's first repair session (GRT-0703, when a removed buffer's routed nets are joined), and every row after the layout fails on the missing final database. The ECO now removes buffers before the router's incremental mode opens, and judges its hold swaps in the apply session on the SPEF read once. With these, r24's final database meets setup (+5.33 ps at SS) and hold (+3.01 ps at FF) in the flow's report, every own check on it passes, B0 builds from it with no failed check, and the views of both are committed from it; its placement misses the plan (-77.1 ps against -47 ps, listed in `signoff/pending`). Partial sign-off runs on r24, stopped before their last checks ended, passed every check that ended, among them `slack` on A0 and B0 (setup +5.57 ps at SS, hold +2.83 ps at FF) and `rtl`, `equiv`, `crossings`, `ir` on A0; they are no sign-off. A whole `make signoff` of the head (about 4.5 h) has not been run.

The sign-off runs of run r23 ended **SIGNOFF PASS** for A0 (`signoff run signoff/mesh_bridge.toml --record`, 30 checks passed, commit 11aae0a) and **SIGNOFF PASS** for B0 (`signoff run signoff/mesh_bridge_b0.toml --record`, 30 checks passed, commit cc7c343). They judged r23's databases, which the flow stages wrote across two sessions and which the head no longer builds; the table below gives their figures, with r24's where measured.

Run r23 (`runs/r23_layout.rst`) lays out the RTL of commit 5be95c8, which mends the five faults of `runs/r22_rtl_faults.rst` and gives the new write its own replay yield. The RTL at the head differs only in the write's yield at replay depths above 8, and at the design's depth of 8 the two are equivalent: the sign-off's `rtl` check proves the layout netlist against the RTL as committed. The scan-chain ends are chosen after the clock tree, which brings the worst port register of `clk` to 39.8 ps from the mean at SS (r22: 51.6 ps). Placement reads -44.3 ps against the plan's -47 ps. The ECO's last swaps are applied in a session of the database alone, and the final stage stops on a net without a wire.

B0 is rebuilt from r23's final database by `make b0-layout` (22 minutes): spares only rewired, no cell added, moved or resized, and the sign-off's `frozen` check finds ports, pins, pin order, outline, placement, base layers and clock tree equal to A0's. The flag's read now reaches its OAI21 through two spare inverters, since the first B0 of r23 missed hold at FF by 6.9 ps on that path. The credit change leaves 74.8 ps on the credit path of B0 and 77.8 ps on A0, against the plan's 60 ps.

The committed views of A0 (`views/a0/`) and B0 (`views/b0/`) both come from run r24 (commit e565cb0): A0's from its final database, B0's from the B0 that `make b0-layout` built from that same database; `check_views` passes on both, and no sign-off run has yet compared them (`rebuilt`). A clean `make signoff` can pass `rebuilt` only while the committed views come from the layout that it builds, so a change to the RTL or the flow needs a layout and a commit of its views before that call. The LEF, pin-order and both SDC views of A0 and B0 are equal but for their first line, which names the database; the Liberty views have the same area (28,903.3 um2) and differ in their timing tables (214 of the slow view's lines, 208 of the fast one's).

Run r19 is the last `make signoff` from a clean checkout (commit 6912a96, the RTL of fa446a4, `runs/r19_make_signoff.rst`): it built A0 to GDS in 2 h 23 min, B0 from it, the views of both, and ran both sign-off runs and every own check in 6 h 35 min; its layout repeated run r18's figure for figure. Its sign-off runs ended `SIGNOFF OPEN` on the bench miss of finding R21, which later RTL closed.

Where a row below gives A0 and B0 alike, both sign-off runs measured the same figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Read throughput | at most 2.0 cycles per line | 2.0, A0 and B0 | bench `workload` in r23's sign-off runs | 11aae0a, cc7c343 |
| Write throughput | at most 2.0 cycles per line | 2.0, A0 and B0 | bench `workload` in r23's sign-off runs | 11aae0a, cc7c343 |
| Read request latency | at most 6 cycles | 5, A0 and B0 | bench `latency` in r23's sign-off runs | 11aae0a, cc7c343 |
| Bench runs | all pass | A0 and B0: 16 of 16 on RTL and 24 of 24 on the layout netlists (`bench`, `gatesim`), with the bench cases of the five faults of `runs/r22_rtl_faults.rst` and of the write's replay yield | r23 sign-off runs | 11aae0a, cc7c343 |
| Mutants caught | 85% of 30, 70% of 20 control | A0 and B0: 96.7% (29 of 30), 100% (20 of 20). The survivor is 20 (`rtl/replay_queue.sv` line 262, a new read compared with a write parking into entry 7), which no test at a replay depth of 8 reaches by the argument in `runs/r20_rtl_r21.rst`, which no proof has checked | r23 sign-off runs | 11aae0a, cc7c343 |
| Line and branch coverage | 90% each | A0 and B0: 99.64% of lines (1,639 of 1,645) and 99.47% of branches (753 of 757) | r23 sign-off runs | 11aae0a, cc7c343 |
| Cells | about 50,000 (estimate) | 107,822 synthesized (A0; B0 107,808), 101,268 without buffers and ties, against the size check's 1.5 times the plan; 126,487 placed in the final database without taps, fill and macros | r23 sign-off `size`; `make slvt-share` | 11aae0a, cc7c343 |
| Setup at SS | -47 ps at placement, 0 at sign-off | final: +6.4 ps in A0 (u_response_merger.data_write_slot[0]/QN to u_response_merger.complete[80]/D), +6.4 ps in B0 (u_response_merger.data_write_slot[0]/QN to u_response_merger.complete[80]/D). Placed: -44.3 ps on ideal clocks before any repair (`u_axi_port.w_head[558]`). Run r24 (the head, not signed off): placed -77.1 ps (`u_axi_port.w_head[394]`), a miss of the plan's -47 ps; final +5.33 ps at SS and hold +3.01 ps at FF in the flow's report | r23 sign-off `slack`; r23 placement; r24 placement and final report | 11aae0a, cc7c343; d31fbb9; 7619f30 |
| Hold at SS and FF | 0 | A0: +3.0 ps at FF (u_burst_splitter.write_second_valid/QN to u_burst_splitter.write_addr[0]/SI), +11.4 ps at SS; B0: +2.6 ps at FF (spare_277_flop_0/QN to u_reg_port.response_rdata[4]/D); 6,273 hold buffers | r23 sign-off `slack`; `make clock-report` | 11aae0a, cc7c343 |
| Utilization | 46% | 47.2% of the 496.8 x 125.28 um core on the final database (`make utilization`, check band 44% to 48%) | r23 | 11aae0a |
| Spare cells | 2% of cell area, every cell within 25 um | 418 um2 in 281 groups, 2.36% of the other cells; every cell within 15.6 um of each spare kind (`make spares`) | r23 | 11aae0a |
| Credit-to-issue slack for B0 | at least 60 ps at SS | at the credit buffer on extracted parasitics (`make b0-credit-slack`): 77.8 ps on A0, 74.8 ps on B0 with the buffer on the two-credit net through two spare inverters | r23 | cc7c343 |
| Scan chains | 15 on `clk`, 1 on `reg_clk` | 15 of 1,386 or 1,387 flops, 1 of 53; every chain shifts a pattern through the final netlists of A0 and B0 (`make scan-shift`). B0 adds the flag flop to chain 0 (1,388) | r23 | 11aae0a, cc7c343 |
| SLVT share | at most 25% of cells | 1.7% of the final cells (`make slvt-share`) | r23 | 11aae0a |
| Port-register skew | within 47 ps of the mean | 39.8 ps at SS and 36.7 ps at FF at the scan-out end of chain 2 (`u_hazard_tracker.gen_issue_slot[2].entry[48]`); 28.0 ps at SS without the scan ports (`make clock-report CLOCK_STAGE=6_final`). The sign-off's port skew: 34.3 ps at SS | r23; r23 sign-off `clocks` | 11aae0a |
| Clock slew at TT | at most 60 ps | 55.4 ps worst | r23 (clock report and sign-off) | 11aae0a |
| Spread of the `clk` tree | none set (launch and capture skew) | 85.9 ps at SS, 67.0 ps at FF; worst capture minus launch on a timed path -67.1 ps for setup at SS (18.9 ps of slack left) and +47.0 ps for hold at FF (3.2 ps left) | r23 | 11aae0a |
| Routing | no overflow, M1 to M7 | no overflow at global route; detailed route 0 violations (19 min 43 s at twelve threads, 24.5 GB); ECO routes 0 violations; sign-off `routing` passes (0 violations, 0 opens and shorts, 1,040,905 um of wire, 1,320,474 vias; B0 1,041,073 um) | r23 | 11aae0a, cc7c343 |
| DRC and LVS | the kit's deck, traced connectivity | A0 and B0 alike: no marker beyond the 16 rules that stock blocks break (49,637 of those in A0, 49,639 in B0) on the 133 windows that the check draws; every pin traced to its net, no open or short | r23 sign-off `drc`, `lvs` | 11aae0a, cc7c343 |
| Static IR drop | at most 3% per rail | A0: 2.73% on VSS (19.1 mV) and 2.41% on VDD, from 276 feed points, at 233.7 mW for the workload (170.2 mW of it the SRAMs' estimate); B0: 2.73% at 233.7 mW | r23 sign-off `power`, `ir` | 11aae0a, cc7c343 |

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Known weaknesses

- Partial writes beside a read stream that the agent does not pace share the full DAT receive channel about as their 32 merger slots share with the reads' 96: reads at about 2.6 cycles a line and partial writes at about 8.5; only reads paced to the writes give both streams four cycles a line.
- A stream that has been idle for more than 16 cycles gets no share of the replay queue held for it, so when it comes back it waits for the other stream's entries to drain.
- The post-route ECO sends a net back to the router whenever a cell on it changes other than by a threshold swap, and the resizer's estimate of a changed net can miss its routed wire by much: in r20 an input swap and an upsize on the 91-pin AW valid decode net took it from 89 to 137 ps of wire, and in r21 the second pass's one slew buffer on that net cost 7.3 ps once routed. The stage therefore swaps thresholds first and repairs in two passes on extracted routes (`runs/r21_eco.rst`); it does not bound what the last routed pass can lose.
- The AW and W valid input paths are the block's worst setup paths in every layout: `axi_awvalid` passes two hold buffers (about 54 ps at SS), put there for other loads of the port, before it reaches the 91-pin decode net to the spare registers, whose clock arrives 72 ps before the edge that the port's input delay is counted from (485 against 557 ps at SS in r21). Neither the hold buffers' place nor that leaf's arrival has been changed. In r24 the W valid path into `u_axi_port.w_spare[573]` read -6.69 ps after the ECO's threshold swaps, with every cell on it SLVT, and only the removal of four buffers closed it.
- The tracker model's full runs take 2,036 s (`tracker`) and 2,594 s (`tracker_depth2`) with the stream shares and the replay yield, over the five minutes aimed at.
- On the tracker model with the stream shares, removing rule 7 (new requests wait only while the queue is full) finds no error at two or at three queue entries, so the model no longer shows that rule needed; `make model` ends with an error naming both runs (`doc/protocol_models.rst`). The RTL keeps the rule.
- `make signoff` from a clean checkout does not end within six hours: it took 6 h 35 min in r19, with each sign-off run about 3 h 17 min. In r22 the two branches after the layout took 2 h 22 min, and in r23 about 2 h 30 min with the A0 sign-off run at 7,468 s. From a clean checkout, r24's stages took 65 minutes to detailed routing and 59 minutes for the ECO and the final stage, so a whole call takes about 4.5 h; none has passed on the head. The first call on the head's scripts stopped in the ECO after 81 minutes (GRT-0703), and every later row failed on the missing final database.
- The flow gives the credit-to-issue path no margin of its own, so the 60 ps that the plan asks of A0 comes from each placement: 77.8 ps in r23 (74.8 ps on B0) and 86.5 ps in r22 (124.6 ps on B0), but 55.1 ps in r18 (36.0 ps on B0).
- The ECO route visits every worker of the die in its first two iterations, so even a change of a few nets takes 12 to 28 minutes with pin access and up to 29.9 GB on the filled B0 database (r22: 11 min 43 s of detailed route).
- Detailed routing holds a quarter of the die's workers at once. Its memory follows how hard they are (47.3 GB in r17, 23.9 GB in r18), so a flow change that brings back hard-to-reach cells or wide clock wires brings the memory back too.
- The clock leaf balance only delays early leaves. The late side of the tree stays (85.9 ps of spread at SS on r23's final database), and costs hold buffers: 6,273 in r23, mostly for input paths, whose minimum input delay is 0 at the register mean, and for scan links. The scan stitching by location can end a chain on a late leaf; the flow then moves the end to the closest of the chain's last 16 flops, which left chain 2's end 39.8 ps from the port-register mean at SS in r23 against a limit of 47.2 ps, and a chain whose last 16 flops all lie on late leaves would still miss.
- In the ECO's swap sessions the router's incremental mode, which the swaps need open, takes the wires off every swapped cell's nets. Passes 1 and 2 route those nets again in their repair sessions, together with the repair's new nets (387 and 29 nets without wires in r23, not told apart), so what their swaps were judged on is not the route that follows; only the last session's swaps are applied in a session that keeps the wires.
- The B0 stage reports the hold slack of its new paths on placement estimates and does not stop on a miss: in r23's first B0 it read -5.1 ps at the read-data flop of bit 4, and the sign-off -6.9 ps at FF. With the two inverters the stage reads +5.3 ps there; only the sign-off judges the extracted result.
- The ECO removes buffers only once in each repair session, before the router's incremental mode opens; the later setup repair of that session runs without buffer removal, since with the mode open a removed buffer's routed nets are joined at its pins and the session stops where a route has no segment end there (GRT-0703). A path that needs a buffer removed after the first repair pass is left to the other moves.
- An ECO session's memory grows with each read of the SPEF (1.16 GB for each read of both corners on r24). The swap sessions read it once after each of at most four rounds of swaps, and the apply session twice; the hold swaps are judged in the apply session on the SPEF read once, not after each trial.
- The ECO's hold repair can report an endpoint met that its routed result still misses: in r22 the second pass reported a scan link of the splitter met after inserting two hold buffers, none of them on that link's net, and the extracted route still read -0.77 ps at FF (the sign-off's timing read -0.8 ps). The last swap session's threshold swap of the launching register mended it; the cause in the repair has not been found, and a miss whose register has no slower threshold would stay.
- CI (`.ci/run`, `make ci`) runs the function checks and the flow side by side: it passed in 1,313 s on commit 5472a22, run in a separate checkout with an empty HOME on the machine that built r22, against the aim of 20 minutes.
- The interface bounds a single-line read (24 cycles) and a single-line write (27 cycles) at the ports against a snoop stream, but the bench checks the read's bounds only (`review`, case 7). The bounds rest on the derivation in the specification's section Age limit; the tracker model checks them at its age limit of 4 with the read-write turn left free.
- The bench runs at the design's `REPLAY_DEPTH` of 8 only. The write's replay yield differs between a depth of 8 and greater depths; its rule was chosen from the bench's `conflict` and `throughput` runs built at depths 9, 10, 11, 12, 14, 16, 20, 27 and 32 outside the project (each passed, with the throughput run's streams after a reset of the core at P = 5, 6 and 12 two-line bursts added), and no other depth has been tried.
- The turn rule for streams that park (finding R21) was chosen from trials on the bench's probes (`runs/r20_rtl_r21.rst`); it is a heuristic of 16 cycles, and other repeat patterns than the bench's may still fall short of one line every two cycles for the stream of distinct lines.
- The design maps to 107,888 cells against the plan's 50,000; the size check, which counts 101,389 logic cells without buffers and ties against 1.5 times the plan, passes.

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
| `make signoff` | Builds A0 to GDS with B0 synthesis and the four-state reset check beside it, then runs two branches side by side: A0's views, its sign-off run with `--record` and its own checks; and B0's layout from the final A0 database, its views, its sign-off run with `--record` and its own checks (scan shift through every chain of both revisions, the B0 cones, clock report, SLVT share, utilization, spare distance, floorplan rules, hand-off views, each with its bad-input case). It prints a table with each row's wall time; only `SIGNOFF PASS` counts as a pass. Run r19 is one such call from a clean checkout. |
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
