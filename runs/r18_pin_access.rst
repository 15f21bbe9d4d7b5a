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
