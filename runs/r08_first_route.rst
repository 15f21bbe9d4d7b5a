r08: first routing of the real design
======================================

A worktree of commit e79103c (RTL of e1f4ebf, bench of 7d824e9) was built with ``make final THREADS=8``. Placement is that of r07, and the clock tree is the kept trial of r07; its database came from the same script, input and thread count, so ``make`` took it as built. ``signoff run --only lock,design,bench,mutants,coverage`` ran on the same worktree alongside.

Routing first repaired hold at global route, as the flow of r06 did, and was stopped after 30 minutes inside that repair: each hold buffer rerouted its nets again (``RepairHold::makeHoldDelay`` under ``GlobalRouter::updateDirtyRoutes``). Hold and design rules are now repaired on placement estimates before global routing, with ``scan_en`` free, and only setup at global route.

.. code-block:: text

   Inserted 1499 hold buffers. (hold WNS +5.0 ps on placement estimates)
   Total          7712697       1549499           20.09%             0 /  0 /  0
   Design area 28611 um^2 49% utilization.
   worst slack max 5.14
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS (corner)
     - Notes
   * - Placement (r07)
     - -61.6 ps
     -
     - TNS -0.64 ns, 25,937 um2, 44%
   * - Clock tree
     - +10 ps
     - -72 ps (FF)
     - ``mesh_dat_rx_data`` input registers, gated and about 60 ps after the mean
   * - Before global route
     - 
     - +5.0 ps
     - 1,499 hold buffers on placement estimates
   * - Global route
     - +5.1 ps
     - -10.8 ps (FF), -12.4 ps (SS)
     - no overflow, 20% of routing resources used, 1,103 mm of wire; one slew miss of 28 ps

Global routing needs no change: every layer is below a third of its capacity. The hold misses that global-route parasitics show are 12 ps at worst, on ``axi_rdata`` and ``mesh_dat_rx_data`` registers, and go to an ECO on the routed database.

Detailed routing took 16 minutes for pin access and used 35 GB of the 48 GB at eight threads during search and repair, so nothing else of size can run beside it on this machine.

The function checks on the same commit: design passes; the bench fails one run, ``review``, where a new read to a bank waits 565 cycles behind back-to-back snoops to that bank (the bench allows 64). Coverage fails for the same reason (a run that does not pass is not counted). The mutant check was stopped to leave memory to the router. The tracker RTL needs an age limit for new requests (finding R17); the RTL change is made after this run and the layout above does not contain it.
