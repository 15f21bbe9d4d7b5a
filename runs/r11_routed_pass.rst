r11: first routed pass, GDS and full sign-off run
=================================================

Commit 3d54517 (RTL of 1fc6415, the frozen RTL) was built from an empty build folder with ``make cts THREADS=8`` and ``DROUTE_SNAPSHOT_DIR=... make route THREADS=8``. Against r10 the flow changed in three ways, each from a finding of r10:

- The core is 496.8 x 125.28 um (die 501.12 x 129.6 um), from the area measured at RTL freeze (62,226 um2, README, RTL freeze), instead of 484.3 x 121.0 um from the synthesized area.
- Every cell has one site of padding on each side in global and detailed placement (``cell_pad_sites`` in ``flow/config.tcl``). Run r10's detailed router found 31,553 of its 51,202 violations after iteration 0 on M2 (end-of-line keep-out, rechecks, shorts and end-of-line spacing), which pointed to crowding between the pins of abutting cells.
- Global routing repairs setup on the parasitics of a first global route and then routes the whole design again. The incremental router (``global_route -start_incremental`` and ``-end_incremental`` around ``repair_timing``) stopped the first attempt of this run with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (526, 153) usage=65528 limit=3400``, a count gone below zero.

A global route that held back half of every layer (the flow's default, against a quarter in r10) was also tried on this placement. It left overflow that 17 extra iterations, 20 minutes, had not removed, and was stopped; the quarter stays.

Placement and clock tree
------------------------

.. code-block:: text

   Core sizing: 496.80 x 125.28 um (62239 um2) for 46% utilization
   Scan: chain  0 on clk      1365 flops, 267 clock-gate changes   (15 chains on clk of 1,364 or 1,365 flops, 1 of 53 on reg_clk)
   Spares: 206 groups (100 on a 25.3 um grid, 106 dense), 306 um2, 2.03% of 15093 um2 of cells
   Design area 26620 um^2 43% utilization.                          (placed)
   worst slack max -294.8                                           (placed, SS)
   Clock: early port registers, round 0, 25 delay buffers added     (rounds 1 and 2: 7 and 1)
   Clock: port registers at slow, -29.7 to 35.1 ps from the register mean
   Clock: port registers at fast, -24.9 to 19.3 ps from the register mean
   Clock: 21 SRAM clocks, predicted error up to 12.4 ps; measured lead at FF 31.9 to 58.6 ps

Global placement with padding reached a routing congestion of 1.068 (top 0.5% of tiles 1.12, 0.21% of tiles overflowed in its estimate) at a target density of 0.60. The repair after the tree ended at +6.9 ps of setup at SS, with 842 hold buffers and hold 13.4 ps short of its 5 ps margin on a few scan inputs, which the repair before global routing then took to its margin with 296 more.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1375012        521521           37.93%             0 /  0 /  0
   M3             1860977        587589           31.57%             0 /  0 /  0
   M4             1436368        383907           26.73%             0 /  0 /  0
   M5             1473995        149555           10.15%             0 /  0 /  0
   M6             1059048        159278           15.04%             0 /  0 /  0
   M7             1064702          9420            0.88%             0 /  0 /  0
   Total          8270102       1811270           21.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1271416 um
   Design area 28719 um^2 46% utilization.
   worst slack max -8.92
   tns max -308.40

The worst setup paths at global route end on the AXI W head register (``u_axi_port.w_head[234]/D``, -8.9 ps at SS) and the request entries of the flit packer; the worst hold at global route is -3.0 ps at SS on tracker scan inputs and -2.1 ps at FF on ``u_axi_port.w_spare[557]/D``. One pin exceeds its slew limit (441 ps against 320 ps).

Detailed route
--------------

Pin access and track assignment took about six minutes, and iteration 0 of the detailed router 2 hours 24 minutes at eight threads (18.5 CPU-hours), against 1 hour in r10, at up to 47.4 GB of the 48 GB (a 16 GB swap file under ``/var/cache`` was on and unused). It ended with 45,975 violations, against 51,202 after iteration 0 of r10:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    459      0    284      0     21      0      0      0
   EOL                  0      0   2936      0    360      0    217      0     16      0      1      0      0
   Metal Spacing      341      0   1033      0   2711      0    820      0    169      0     10      0      0
   Recheck             21      0   6667      0   4540      0   1284      0    185      0     19      0      2
   Short                0      1   4232    106    813     30    581     37    127      3     17      3      0
   eolKeepOut           0      0  15501      0   1306      0   1050      0     69      0      3      0      0
   Total wire length = 1055020 um, 1,418,522 vias (830,043 from M2 to M3)

The padding took the M2 end-of-line keep-out count only from 16,449 to 15,501, and the M2 shorts from 4,795 to 4,232, so the crowding between abutting cells was not the main cause: the keep-out violations sit between the wires that reach two pins of one cell, which padding does not separate, and the padded placement made the iteration more than twice as slow. The next layout run should go back to no padding and look at the pin access of the cells with the most markers.

With iteration 1 expected to take another 1.5 hours, the router was stopped at its start, and ``build/mesh_bridge/5_route.odb`` is the router's database after iteration 0 (``drt_iter0.odb`` from ``DROUTE_SNAPSHOT_DIR``). ``DROUTE_END_ITER=0 make route THREADS=8`` stops the router at the same point and should give the same database from the committed files; that run has not been made. The layout is fully routed with these 45,975 violations in it; it is not a clean route.

Fill, GDS and extraction
------------------------

``make final`` placed fillers of all three threshold flavours (the placer wants, for each gap, fillers of the flavour of the cell beside it, and stopped on ``[ERROR DPL-0050] No fillers found for RVTN`` with the first flavour alone), wrote the database, DEF and netlist, streamed the GDS with the platform's layer map (the SRAMs have no GDS and stay empty cells) and extracted the SPEF. Global routing had no overflow, so it wrote no congestion report. Reading the SPEF back warns ``[WARNING STA-1652] ... pin mesh_dat_tx_data[110]:8 not found`` for bus ports, over 1,000 times; which nets lose parasitics by it was not measured.

The extracted timing of the unclean route (``build/mesh_bridge/reports/6_final.rpt``) is setup -55.2 ps at SS (TNS -4.64 ns), worst on the tracker's ``retire_location_next`` and the flit packer's ``request_entry[*][36]``, hold -4.1 ps at SS and -6.8 ps at FF on scan inputs of the burst splitter and the AXI read data, and one pin at 569 ps against its 320 ps slew limit. The router's shorts and detours are in these figures.

.. image:: r11_routed.png

The picture (``build/mesh_bridge/6_final.png``, drawn from the GDS by ``flow/route_image.py``) shows the whole die at once, where the cell layers cover the core evenly and the wiring cannot be told apart; only the macros, with their pin and blockage metal, stand out. A picture of the routing layers alone is still to be made.

Own checks on the final database
--------------------------------

Each ran with ``make -o build/mesh_bridge/6_final.odb THREADS=3 <target>``, beside the sign-off run:

.. code-block:: text

   reset_xcheck: 1 passed, 0 failed                                                   (make xcheck)
   Clock report: every limit met on build/mesh_bridge/6_final.odb                      (make clock-report CLOCK_STAGE=6_final)
     clk: slow worst port register 38.5 ps from the mean, fast 29.2 ps, limit 47.2 ps
     clk: typical clock slew at the registers 52.4 ps worst, 0 over 60 ps
     SRAM clock pins at fast: 38, -68.1 to -42.8 ps from the register mean; hold buffers 8550, 0 at SRAM inputs
   slvt_share: PASS, 3.1% SLVT against a limit of 25%                                  (make slvt-share)
   PASS utilization: 46.1% of the core, target 46%, accepted 44% to 48%               (make utilization)
   FAIL spare area: 306 um2 in 206 groups, 1.78% of 17208 um2 of other cells, accepted 1.8% to 3%
   PASS spare distance ...: every kind within 17.8 to 19.7 um, limit 25 um             (make spares, 10 of 11 rules)
   Trace: 16 chains, 0 with faults; chain 0 to 15: PASS                                (make scan-shift)
   utilization case: PASS; spares case: PASS (3 expected failures)

``make floorplan-check`` first stopped on the routed database (``$wire getShapes`` is no method of a wire in Tcl) and, once it ran, counted the fillers as cells (95.9% utilization). The script now decodes each wire for the signal-layer rule and leaves fill out, and gives 86 of 87 rules passed on the final database:

.. code-block:: text

   PASS signal layers: 0 signal shapes outside M1 to M7
   FAIL spare area: 1.76% of cell area in 206 groups
   PASS spare distance: farthest cell hold20337 at 18.5 um from a spare group, limit 25 um
   86 passed, 1 failed
   floorplan case: PASS, check_floorplan.tcl stopped with code 1 and all 6 expected failures
   scan_shift case: PASS, chains 5 and 9 fail

Full sign-off run
-----------------

A first ``signoff run signoff/mesh_bridge.toml -j 11 --record --out build/signoff/full``, started at 04:24 on the final database, GDS and SPEF of this run, was stopped unfinished at 05:46. The same command at ``-j 7``, from commit f8301c9 (the [[allow]] entries for the constant outputs and unread inputs had been added in between), ran on the same layout from 07:28 to 12:05 that day, beside run r12, and reached its verdict:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, bench, coverage, rtl, gatesim, crossings, mutants,
         grid, corners, exceptions, constrained, clocks, macros, sdc, goals, faults          (21 passed)
   OPEN  drc          3 of 17 items passed, 5684 s      (pending row mesh_bridge:drc)
   OPEN  lvs          6 of 7 items passed, 6072 s       (pending row mesh_bridge:lvs, 3,088 shorts)
   ERROR power        0 of 1 items passed, 6466 s
           error run: the parasitics do not fit the layout (pin axi_rid[3]:10 not found)
   ERROR ir           0 of 1 items passed, 6466 s       (the same)
   FAIL  parasitics   0 of 3 items passed, 7552 s
           fail SS: 894 of 121317 loaded nets have no or partial parasitics (unrouted or open?): mesh_rsp_tx_opcode[1], axi_rid[4], ...
   FAIL  electrical   6 of 13 items passed, 7552 s
           fail slew/func/SS: 214 pins over; worst _119421_/B1 0.5335 ns (at most 0.32)
           fail port_buffers: 82 ports meet logic with no buffer or pad between: axi_rready, axi_wdata[201], ...
   FAIL  slack        41 of 48 items passed, 7559 s
           fail setup/func/SS: -0.055226 ns (at least 0), u_flit_packer.retire_write_txnid[1]/QN to u_hazard_tracker.retire_location_next[6]/D; 274 of 45704 endpoints miss
           fail hold/func/SS: -0.015204 ns (at least 0), axi_wstrb[44] to u_axi_port.w_spare[556]/D; 15 of 45690 endpoints miss
           fail hold/func/FF: -0.009784 ns (at least 0), axi_wstrb[44] to u_axi_port.w_spare[556]/D; 60 of 45690 endpoints miss
   FAIL  routing      3 of 35 items passed, 16513 s
           fail shorts: 4561 shorts ...; 30,846 router markers in all, 15,393 of them M2 end-of-line keep-out
   N/A   frozen, rebuilt, antenna, levels, record
   figures: ... die_area_um2=64945 core_area_um2=62239 cell_area_um2=17515 wire_length_um=1.055e+06 period_ns=0.943 setup_slack_ns=-0.055226 hold_slack_ns=-0.015204 ...
   SIGNOFF FAIL mesh_bridge (not signed off): 21 passed; failed: routing, power, ir, parasitics, slack, electrical; open: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote its 15 figures to ``runs/signoff.csv``. What each failure comes from:

- power, ir and parasitics: 894 flops on output bus bits carried the names of the port nets they drive (``axi_rid[3]``). In the SPEF, a node of such a net (``axi_rid[3]:10``) reads as pin ``10`` of the flop, so OpenSTA drops it (STA-1652), the 894 port nets lose their parasitics, and the power and IR checks stop. Synthesis now puts ``_reg`` before the index (``flow/synth.tcl``); no layout has it yet. There is no IR drop figure.
- electrical: the 214 slow pins are the far loads of one family of decode nets in the tracker (72 loads on a BUFx10), which repair had sized on placement estimates only; ``flow/grt.tcl`` now repairs slew on the global route's wires. The 82 ports are the two resets, 77 inputs whose hold repair buffered some loads and left the rest on the port, and three ``scan_out`` ports driven by a chain's last flop; placement now buffers every input and scan port (``flow/place.tcl``, ``flow/scan.tcl``).
- slack: the setup path runs through the same decode net and from a regional clock tree one level deeper than the capturing one (run r12's record); the hold misses are input paths of the AXI W skid register. All come from the unclean route's parasitics as well.
- routing, drc and lvs: the router's violations after its iteration 0 (``routed_layout``).

The check took 4 h 37 min at seven jobs, most of it in two single-threaded timing audits (about 70 minutes each) and the routing check's tiles, one of which held 10 GB.
