r18: without the hard-to-reach cells and the clock wire rule
============================================================

Run r18 lays out the RTL of commit fa446a4 again, from an empty build folder, with two changes from the diagnosis of r17 (``runs/r17_routed.rst``):

- AO221, AO32 and OA211x2 are kept out of synthesis and repair (commit d2217a3). After r17's first routing iteration they carried 2.0, 0.6 and 0.34 markers a cell on M1 and M2, against 0.13 to 0.18 for the common cells.
- The clock trees keep the default wire rule (commit 48b3f7f). In r17 the tree builder had put 2,288 clock nets under double width and spacing, and 57% of the router's shorts touched a clock net.

Placement, the tree and global routing ran at eight threads (``make place``, ``make cts`` and ``make grt`` with ``RESULTS=build/r18 THREADS=8``), and detailed routing at the stage's twelve (``DROUTE_SNAPSHOT_DIR=build/r18/drt make route RESULTS=build/r18``). The flow scripts are those of commit 48b3f7f.

Before detailed routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Cells after synthesis, area
     - 105,309, 24,259.7 um2
     - 104,438, 24,299.6 um2
   * - Placed setup at SS (before timing repair), TNS
     - -101.5 ps, -35.5 ns
     - -147.0 ps, -9.2 ns
   * - Densest 5 um bin, bins over 0.5
     - 0.554, 1.7%
     - 0.717, 2.5%
   * - Spread of the tree at SS after the leaf balance
     - 82.6 ps
     - 68.2 ps
   * - Port registers at SS, FF (limit 47 ps)
     - -26.9 to 38.1 ps, -18.3 to 25.1 ps
     - -27.1 to 36.2 ps, -13.7 to 19.8 ps
   * - Setup after the repair on the tree, after hold repair
     - -5.5 ps, -35.5 ps
     - +9.0 ps, -5.9 ps
   * - Hold endpoints under 5 ps at FF before repair (inputs, scan, across regions)
     - 1,367, 1,890, 368
     - 1,457, 1,765, 173
   * - Hold buffers after the tree, at global route
     - 5,863, 879
     - 5,369, 137
   * - Global route: usage, M2, overflow
     - 23.9%, 45.7%, 0
     - 23.5%, 45.6%, 0
   * - Setup, hold, slew on the second global route
     - -16.5 ps, -4.7 ps, 351 ps on one pin
     - -10.9 ps, -7.8 ps, 327 ps on one pin
   * - Utilization at global route
     - 46%
     - 47%
   * - Non-default rules, cells of the three kinds
     - 1,144 rules on 2,288 nets, 6,206 cells
     - none, none

The placed setup is worse at its worst endpoint (``u_mesh_receive.rsp_ok``) and better in total, and the repair on the tree takes it to +9.0 ps. The tree's late side fell from +58.8 to +43.6 ps at SS, the register paths with a late capture fell from 368 to 173, and hold repair needed fewer buffers. The placement changed as well, so these figures do not separate the effect of the wire rule from that of the new cell mix.

Detailed route
--------------

The route converged. Pin access took 6 min 32 s, and the router reached zero violations in its fifth iteration, 45 min 39 s later, with a peak of 23.9 GB at twelve threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 29382.
   [INFO DRT-0267] cpu time = 03:32:09, elapsed time = 00:19:37, memory = 22255.60 (MB), peak = 23098.13 (MB)
   [INFO DRT-0199]   Number of violations = 2860.
   [INFO DRT-0267] cpu time = 03:13:24, elapsed time = 00:18:02, memory = 22358.38 (MB), peak = 23923.52 (MB)
   [INFO DRT-0199]   Number of violations = 1146.
   [INFO DRT-0267] cpu time = 01:02:07, elapsed time = 00:05:59, memory = 22192.44 (MB), peak = 23923.52 (MB)
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:02:35, elapsed time = 00:45:39, memory = 22192.48 (MB), peak = 23923.52 (MB)
   Total wire length = 1025568 um.
   Total number of vias = 1290846.

.. list-table::
   :header-rows: 1

   * - Iteration 0 at twelve threads
     - r17
     - r18
   * - End of the first batch (30%)
     - 12 min 53 s, 35.0 GB, 7,663
     - 4 min 47 s, 18.5 GB, 5,368
   * - 60%
     - 39 min 39 s, 38.9 GB, 16,009
     - 10 min 46 s, 20.5 GB, 11,056
   * - End of the iteration
     - 1 h 33 min, 38,065 violations, 47.3 GB peak
     - 19 min 37 s, 29,382 violations, 23.1 GB peak
   * - Iteration 1
     - stopped at 10% after 13 min 40 s
     - 18 min 2 s, 2,860 violations
   * - Whole route
     - none
     - 52 min with pin access, 0 violations, 23.9 GB

Iteration 0 took a fifth of the time and half the memory, and iteration 1 removed nine tenths of its violations, where r17's was slower than its iteration 0. The markers that the three cells and the double-spaced clock nets caused were the ones that the router could not clear, and each worker spent its time and held its memory on them. The route meets the aim of about three hours or less at no more than 36 GB.

The routed signal wiring, fill and supply nets left out (``flow/route_image.py`` on the DEF of ``5_route.odb``), and a 100 x 60 um window at the middle of the strip:

.. image:: r18_routed.png

.. image:: r18_routed_window.png

Post-route ECO
--------------

``make eco RESULTS=build/r18 THREADS=12`` extracts the routed database and repairs it. Before the repair, on extracted parasitics (``reports/5_2_eco_before.rpt``):

.. code-block:: text

   worst slack max -13.01      tns max -14.51                                     (SS, ps)
   axi_rlast_reg/D (SDFHx1_ASAP7_75t_L) 1246.44 1259.44  -13.01 (VIOLATED)
   u_response_merger.merge_data[40]/SI (SDFHx1_ASAP7_75t_L)  261.22  249.22  -12.01 (VIOLATED)
   u_response_merger.partial_pending_addr[4]/SI (SDFHx1_ASAP7_75t_L)  427.50  418.15   -9.35 (VIOLATED)
   _121535_/B                            320.00  344.73  -24.73 (VIOLATED)        (max slew)

Two setup endpoints, a few scan-input hold endpoints and one slew pin are short. The repair then buffered four nets, resized 18 cells and added 211 hold buffers, with 122,899 cells held in place, and left 267 nets to route again:

.. code-block:: text

   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0032] Inserted 211 hold buffers.
   ECO: 122899 cells held in place
   ECO: 267 nets to route again

The incremental detailed route that follows did not work as intended. After pin access and track assignment its first iteration counted 1,558,384 violations at 30% (3 min 46 s, 28.8 GB), about one for each via of the routed database, where the 267 rerouted nets could account for a few hundred at most. The router's own checker had counted 22,961 markers on r17's iteration-0 database in a fresh session, so reading a routed database back is not the cause by itself. The stage was stopped. The cause, found later, was the extraction in the same session ahead of the route, which drops the router's patches; the ECO of r18 that followed is recorded in ``runs/r18_eco.rst``.

Not done here
-------------

The ECO, final database, GDS and sign-off checks of this route are recorded in ``runs/r18_eco.rst``.
