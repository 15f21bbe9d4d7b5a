r12: second routed pass, stopped by the memory limit in detailed routing
=========================================================================

Commit 284819f (RTL of 1fc6415, the frozen RTL) was built in ``build/r12`` from an empty folder with ``make grt RESULTS=build/r12 THREADS=8`` and ``DROUTE_SNAPSHOT_DIR=build/r12/drt make route RESULTS=build/r12 THREADS=8``, beside the sign-off run on the layout of r11 (``-j 7``). Against r11 the flow changed in two ways:

- The spare groups are sized at 2% of the final cell area that the outline is sized for (the core at 46% less the macros, 17,630 um2) instead of 2% of the placed cells, since r11 ended at 1.78% against at least 1.8% (``spares_area``).
- Global routing and detailed routing are separate stages (``flow/grt.tcl``, ``flow/route.tcl``), each with its own stamp.

The padding of one site stays: r11's record laid the slower iteration 0 to it, but that iteration ran at up to 47 GB and the trial below shows that the memory grows with the routing itself, so the two causes could not be told apart.

Detailed-routing memory
-----------------------

r11's iteration 0 went from 6 GB to 46 GB. Three short trials on r11's global route (``5_1_grt.odb``, eight threads, stopped after the router's first 10%) looked for the cause:

.. code-block:: text

   r11 as run (snapshot debug on, -output_maze)     10% at 4 min 16 s, 16,235 MB
   without the snapshot debug and -output_maze      10% at 4 min 03 s, 14,380 MB
   the same with jemalloc preloaded                 10% at 3 min 54 s, 13,702 MB
   the same with MALLOC_ARENA_MAX=2                 slower to reach the router; stopped before 10%

The growth is neither the debug snapshots nor the allocator's arenas: the router's own data grow by about 10 GB for each tenth of iteration 0 at first. With 48 GB in all, a detailed route of this design leaves room for little else, and two cannot run side by side.

Placement, clock tree and global route
--------------------------------------

.. code-block:: text

   Spares: 244 groups (138 on a 21.8 um grid, 106 dense), 363 um2, 2.40% of 15093 um2 of placed cells, 2.06% of 17630 um2 expected at the end
   Design area 26677 um^2 43% utilization.                                   (placed)
   worst slack max -294.8      tns max -23958.1                              (placed, SS, ps)
   Clock: port registers at slow, -29.9 to 43.1 ps from the register mean
   Clock: port registers at fast, -24.6 to 25.9 ps from the register mean
   Clock: 21 SRAM clocks, predicted error up to 12.4 ps; measured lead at FF 28.7 to 58.2 ps
   [INFO RSZ-0032] Inserted 808 hold buffers.                                (after the tree)
   M2             1374510        529150           38.50%             0 /  0 /  0
   M3             1860977        602077           32.35%             0 /  0 /  0
   Total          8269600       1821762           22.03%             0 /  0 /  0
   Design area 28830 um^2 46% utilization.                                   (global route)
   worst slack max -54.97      tns max -759.42                               (global route, SS, ps)

``scripts/check_floorplan.tcl`` passes all 87 rules on the placed database (42.9% utilization, spare share 2.37% of the placed cells, farthest cell 17.5 um from a spare group). Placement and the tree came out as in r11; the setup repair after the tree reached +5.7 ps. At global route setup is -55.0 ps at SS (r11: -8.9 ps) and hold -9.3 ps at FF on tracker scan inputs, with one pin at 453 ps against its 320 ps slew limit.

The worst setup path at global route runs from ``u_flit_packer.retire_write_txnid[1]`` to ``u_hazard_tracker.retire_location_next[3]``, the path that also leads the sign-off run of r11 (-55.2 ps). Two things make it:

- A decode net of 72 loads (``place13106``, a BUFx10) spans the tracker. Its far pins see 417 ps of slew and 139 ps of wire delay at global route; repair had sized it on placement estimates only. The sign-off run of r11 finds 214 pins over the slew limit, all in this family of nets.
- The launching register's clock arrives at 616 ps and the capturing one's at 517 ps at SS (OCV derates included, 18.8 ps of common path given back): the regional tree under tap ``clock_spine_3_4`` is one buffer level deeper than the one under ``clock_spine_3_1``. The tap balance evens out each region's mean arrival, not its depth.

``flow/grt.tcl`` now runs ``repair_design`` on the global route's wires before the setup repair. The clock depth is still open.

Detailed route
--------------

The router ran at eight threads beside the sign-off run on r11's layout (``-j 7``). Memory ran out twice. At 09:10 a script that watches the free memory stopped the router (SIGSTOP) at 30% of iteration 0, with 35 GB in use by the router, and let it go on at 09:49. At 11:30, at over 80% of iteration 0 and 41.6 GB, the sign-off run's routing check started a tile of 10 GB, and the kernel killed the router:

.. code-block:: text

   Completing 80% with 26702 violations.
   elapsed time = 02:26:18, memory = 40299.65 (MB).
   make: *** [Makefile:108: build/r12/5_route.odb] Killed
   Out of memory: Killed process 4381 (openroad.bin) total-vm:45217412kB, anon-rss:35389012kB

At 80% r11 had counted 26,608 violations, so the spare groups changed the count little. No database of iteration 0 was written, and this run has no routed layout. A detailed route of this design needs the machine to itself: neither another detailed route nor a sign-off run can run beside it.
