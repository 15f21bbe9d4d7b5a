r05: flow through placement as CI runs it
=========================================

``make ci-flow THREADS=8`` ran in a fresh clone of commit 48c793e (replay depth 8) with an empty build folder, as CI does. It took about 33 minutes with other jobs on the machine. The picture is ``r05_placement.png``.

.. code-block:: text

   Core sizing: 12276 um2 of cells after synthesis, 14731 um2 with 20% growth, 295 um2 of spares, 287 um2 of taps, 11000 um2 of macros
   Core sizing: 473.04 x 120.96 um (57219 um2) for 46% utilization
   Scan: chain  0 on clk      1299 flops, 462 clock-gate changes
   Scan: chain 15 on reg_clk    53 flops,   0 clock-gate changes
   Design area 26147 um^2 46% utilization.
   worst slack max -499.7
   tns max -2864539.5
   All checks passed on build/mesh_bridge/3_place.odb
   PASS utilization: 45.7% of the core, target 46%
   PASS spare area: 2.19% of cell area in 218 groups
   PASS spare cells: flops per clock: reg_clk 28 clk 408, 0 faults
   PASS spare distance: farthest cell place14220 at 15.0 um from a spare group, limit 25 um

All 87 rules of ``scripts/check_floorplan.tcl`` passed, and so did ``flow/check.tcl`` (unconstrained endpoints, macros, supplies). The early sign-off passed lock, placement (taps), sdc, constrained and exceptions over 87,470 timed endpoints:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 224 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 227 s
   SIGNOFF PARTIAL mesh_bridge (not signed off): 5 passed

Compared with r04, the spare cells now reach their supplies (no ODB-0383 warning), and the scan-enable net is buffered as 25 branch and 496 leaf buffers after global placement. The core is 15.5 um shorter because depth 8 has about 5,000 fewer cells.

What failed or went unchecked:

- Setup at SS misses by 500 ps (TNS 2,865 ns), the same RTL-limited paths as in r04. It stays open as ``placed_wns``.
- Hold, the clock tree and routing were not run here.
- The 15 ``clk`` chains cross clock-gate domains between 6 and 855 times each. Every crossing is on the same clock, so no lockup latch is needed, but the shift-mode hold repair after the tree must cover these paths.
