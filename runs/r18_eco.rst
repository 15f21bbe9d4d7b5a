r18: post-route ECO and final database
======================================

Run r18's routed database (``runs/r18_pin_access.rst``) went through the post-route ECO stage and the final stage with the flow of commit 35e0beb: ``make eco RESULTS=build/r18 -o build/r18/5_route.odb`` at the route stage's twelve threads, then ``make final THREADS=8`` on a copy of the run's databases in a build folder of its own.

Why the first incremental route failed
--------------------------------------

The first ECO of r18 (flow of commit abe89e1) extracted the routed database, repaired it in the same session, and routed the touched nets again. The router's first iteration counted 1,558,384 violations at 30%. Clearing the guides of every wired net, so that track assignment saw only the nets to route (126 vertical and 395 horizontal tracks instead of 566,665 and 425,903), left the count at 1,557,372, so the router's handling of the untouched nets was not the cause.

The cause is the extraction. ``extract_parasitics`` rewrites the routed wires of the database in memory and drops the router's patches. The DEF written from ``5_route.odb`` before and after extraction in one session:

.. list-table::
   :header-rows: 1

   * - Routed DEF of r18
     - before extraction
     - after extraction
   * - ``RECT`` patches
     - 209,913
     - 2,122
   * - ``NEW`` wire segments
     - 2,547,411
     - 352,180

A router that reads those wires sees a missing patch at nearly every via. The final stage had written its database ahead of extraction for this reason already; the ECO stage had not. It now runs in two sessions on ``5_route.odb`` (``flow/eco.tcl``): ``ECO_PHASE=extract`` writes ``5_2_eco_before.spef`` and the report before the edits, and ``ECO_PHASE=repair`` reads that SPEF, repairs, routes and writes ``5_2_eco.odb`` before it extracts again for its own report.

The same run showed that 217 clock nets carry the name of the buffer that drives them. The SPEF reader took their nodes (``clock_spine_3_6:78``) for pins of that buffer and dropped them with warning STA-1652, so the first ECO timed the spine and leaf nets with part of their parasitics. The renaming that the final stage did now happens before the first extraction, and the first ECO's figures (setup -13.0 ps, hold -12.0 ps) are superseded by those below.

ECO
---

Before the edits, on the SPEF of the routed database (``reports/5_2_eco_before.rpt``):

.. code-block:: text

   worst slack max 8.80      tns max 0.00                                        (SS, ps)
   u_mesh_receive.snp_in_addr[28]/D (SDFHx1_ASAP7_75t_L)  346.29  331.65  -14.65 (VIOLATED)   (hold, FF)
   u_hazard_tracker.gen_bank[2].u_bank.entry_valid[0][125]/SI (SDFHx1_ASAP7_75t_L)  561.66  549.56  -12.10 (VIOLATED)   (hold, SS)
   _121535_/B                            320.00  344.73  -24.73 (VIOLATED)   (max slew)

Setup met at SS with 8.8 ps. Hold was short on input-port registers at FF and on scan inputs at SS, and one pin's slew was over its limit. The repair:

.. code-block:: text

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 563 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 515 hold buffers.
   ECO: 122917 cells held in place
   ECO: 513 nets to route again

The incremental route of the 513 nets converged, with every other net fixed for its first three iterations:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:15:53, elapsed time = 00:06:35, memory = 5802.93 (MB), peak = 5894.97 (MB)   (pin access)
   [INFO DRT-0199]   Number of violations = 1063.
   [INFO DRT-0267] cpu time = 01:48:35, elapsed time = 00:10:29, memory = 25065.43 (MB), peak = 26368.92 (MB)
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0267] cpu time = 01:44:12, elapsed time = 00:10:19, memory = 25135.74 (MB), peak = 26429.31 (MB)
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:35:59, elapsed time = 00:21:30, memory = 25135.81 (MB), peak = 26429.31 (MB)

The router visits every worker of the die in its first two iterations even when few nets are to be routed, so an ECO route takes about 28 minutes with pin access however small the change. The whole stage, with its two extractions, took about 45 minutes (02:55 to 03:39).

Final database
--------------

``make final`` placed 1,074,867 fillers, found no net left to rename, and wrote the database, DEF, netlist and GDS before extracting. On the final SPEF (``reports/6_final.rpt``, the flow's own report with the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Figure
     - routed, before the ECO
     - final
   * - Setup at SS, TNS
     - +8.8 ps, 0
     - +8.8 ps (``u_mesh_receive.dat_head_ok``), 0
   * - Hold at FF
     - -14.65 ps (``u_mesh_receive.snp_in_addr[28]``)
     - -0.54 ps (``u_axi_port.aw_spare[43]``) and -0.16 ps (``u_axi_port.aw_head[43]``), every other endpoint met
   * - Hold at SS
     - -12.10 ps (a scan input)
     - +4.85 ps
   * - Worst slew against 320 ps
     - 344.7 ps
     - 315.4 ps
   * - Cell area, utilization
     - 29,030 um2, 47%
     - 29,069 um2, 47%

Two input-port registers of the AXI write address kept a hold shortfall of under 1 ps after the ECO, from the rerouted wires of their hold buffers.
