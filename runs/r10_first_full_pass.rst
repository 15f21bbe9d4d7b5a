r10: first full pass of the frozen RTL
======================================

Commit 3774933 (RTL of 1fc6415) was built from an empty build folder with ``make cts THREADS=8`` and then ``make route THREADS=8``. The RTL takes the port registers of the AXI W and R data, the DAT transmit data, the DAT receive buffers and the merger off their clock gates: they load through an enable on the free-running clock. On the tree of r09's RTL those gated port registers arrived up to 117 ps after the register mean at SS. The clock-tree repair step now also puts a BUFx4 stage ahead of each leaf buffer whose ungated port registers arrive more than 30 ps before the mean at SS, in up to three rounds.

.. code-block:: text

   102727 2.41E+04 cells                                         (synthesis)
   Spares: 206 groups (100 on a 25.0 um grid, 106 dense), 306 um2, 2.04% of 15019 um2 of cells
   Scan: chain  0 on clk      1365 flops, 266 clock-gate changes  (15 chains on clk, 1 of 53 flops on reg_clk)
   Clock: early port registers, round 0, 21 delay buffers added
   Clock: early port registers, round 1, 4 delay buffers added
   Clock: port registers at slow, -28.1 to 32.2 ps from the register mean
   Clock: port registers at fast, -19.8 to 23.1 ps from the register mean

Placement left the DAT receive registers 420.9 ps short at SS (TNS -37.8 ns). Their load enable comes from ``mesh_dat_rx_valid``, one input pin that now drives the enable of 269 registers, and the paths closed once the clock-tree step repaired them on the real clock (+10.2 ps). The clock report of the tree database (``make clock-report CLOCK_STAGE=4_cts``) met every limit:

.. code-block:: text

   clk: 20884 registers, 2759 on port paths, period 943 ps, port skew limit 47.2 ps
     slow insertion 505.9 / 558.5 / 599.3 ps (min / mean / max), port register mean 556.4 ps
     slow worst port register 34.4 ps from the mean (u_hazard_tracker.gen_map[29].location[3]/CLK)
     fast worst port register 26.2 ps from the mean (u_hazard_tracker.gen_map[29].location[3]/CLK)
     typical clock slew at the registers 46.6 ps worst (u_axi_port.w_head[486]/CLK), 0 over 60 ps
   reg_clk: 65 registers, 50 on port paths, ... slow worst port register 3.6 ps from the mean
   SRAM clock pins at slow: 38, -113.8 to -63.6 ps from the register mean
   SRAM clock pins at fast: 38, -63.3 to -37.4 ps from the register mean
   Hold buffers: 8937, 0 of them at SRAM inputs
   Clock report: every limit met on build/mesh_bridge/4_cts.odb

Global routing left no overflow, with every layer at a third of its capacity or less:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1312460        454695           34.64%             0 /  0 /  0
   M3             1780634        535929           30.10%             0 /  0 /  0
   M4             1376186        358857           26.08%             0 /  0 /  0
   M5             1416162        170583           12.05%             0 /  0 /  0
   M6             1024473        158039           15.43%             0 /  0 /  0
   M7             1026408         10820            1.05%             0 /  0 /  0
   Total          7936323       1688923           21.28%             0 /  0 /  0
   Design area 28624 um^2 48% utilization.
   worst slack max 4.76

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold
     - Area (um2)
     - Notes
   * - Placement
     - -420.9 ps (TNS -37.8 ns)
     -
     - 26,544
     - DAT receive registers behind the 269-load enable
   * - Clock tree and repair
     - +10.2 ps
     - +5 ps margin met (2,188 buffers)
     - 28,606
     - 25 port delay stages, port registers -28.1 to +32.2 ps at SS
   * - Global route
     - +4.8 ps
     - +5 ps margin met before global route (191 buffers)
     - 28,624
     - no overflow, 21% of resources, 1,194 mm of wire

Detailed routing converged too slowly to finish in a working day. Each of the first three iterations took 60 to 90 minutes at eight threads, and the router held 44 to 47.8 GB of the 48 GB throughout (a 16 GB swap file under /var/cache was added while it ran, and every other job was held back):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51202.      (iteration 0, 1:00:25)
   [INFO DRT-0199]   Number of violations = 8615.       (iteration 1, 1:31:01)
   [INFO DRT-0199]   Number of violations = 6533.       (iteration 2, 1:13:48)
   [INFO DRT-0267] ... peak = 47781.67 (MB)

The router was stopped early in iteration 3. Global routing uses at most a third of any layer, so the violations come from local crowding or pin access rather than from a lack of tracks, but the router wrote no violation report before it was stopped (it reported every fifth iteration). The route stage now reports after every iteration, and ``DROUTE_END_ITER`` can stop the router after a given number of iterations and keep its result.

To take the layout through the later checks once, however dirty, detailed routing was run again from the saved global route with ``DROUTE_END_ITER=1 make droute THREADS=8``. Iteration 0 repeated the first run exactly (51,202 violations in 1:02:04, peak 44.4 GB), but the router then went on into iteration 1 and wrote no violation report after iteration 0, although the variable had reached it (``-droute_end_iter 1 -drc_report_iter_step 1``). It was stopped in iteration 1 to leave the machine to the bench runs below, so this run has no routed database, GDS, extraction or full sign-off run.

What the next layout run needs, in order:

- The outline recorded at RTL freeze (about 498.8 x 124.7 um, 46%), which spreads the dense middle of the data band.
- A violation report from an early iteration (a limit of 0, or the report of iteration 1) to learn which rules and layers the violations are on before any setting is changed.
- A machine with more memory than 48 GB, or a route that holds less: the router held 44 to 48 GB at eight threads whatever the iteration.

.. image:: r10_placement.png

The placement (``build/mesh_bridge/3_place.png`` of this run) packs the logic densely around the west end of the data band, where the write-buffer and merger columns meet the request band, and leaves the east quarter of the strip nearly empty, as in r07. Global routing sees no overflow there. Where the detailed router spends its time was not measured.
