r13: placement and clock tree with the sign-off fixes
====================================================

The flow of commit 2b1b376 (the commits after it up to this record change documents only) was built in ``build/r13`` from an empty folder with ``make place RESULTS=build/r13 THREADS=8``, after the detailed route of r12 had been killed. Against r12 it brings the fixes for the sign-off run on r11: flops on output bus bits are named ``base_reg[i]`` in synthesis (894 renamed, none left with a port net's name), every input that switches meets one buffer at the start of placement and each scan port keeps or gets one, and global routing repairs slew on its own wires (not reached here).

.. code-block:: text

   [INFO RSZ-0027] Inserted 1097 BUFx2_ASAP7_75t_L input buffers.
   Spares: 262 groups (168 on a 20.9 um grid, 94 dense), 390 um2, 2.55% of 15255 um2 of placed cells, 2.21% of 17630 um2 expected at the end
   Design area 26872 um^2 43% utilization.
   worst slack max -140.1      tns max -19045.7                        (placed, SS, ps; r12: -294.8 and -23,958)
   All checks passed on build/r13/3_place.odb                          (flow/check.tcl)
   PASS utilization: 43.2% of the core, target 46% final, accepted 39.7% to 49.0%
   PASS spare distance: farthest cell _123020_ at 16.2 um from a spare group, limit 25 um
   87 passed, 0 failed                                                 (scripts/check_floorplan.tcl)

``signoff run signoff/mesh_bridge.toml -j 8 --early build/r13/3_place.odb`` passes lock, placement, exceptions, constrained and sdc (``SIGNOFF PARTIAL``, 5 passed, 190 s), as CI requires.

These are the steps that CI runs after synthesis, so they stand for CI's flow on this commit.

``make cts RESULTS=build/r13 THREADS=8`` then built the tree and repaired on it:

.. code-block:: text

   Clock: port registers at slow, -28.1 to 25.8 ps from the register mean
   Clock: port registers at fast, -18.6 to 13.2 ps from the register mean
   final |  2 |  614 |  6 |  2 |  5 |  +0.0% |  10.016 | ...   (setup repair: WNS +10.0 ps at SS; after the hold repair 4_cts.rpt gives TNS -5.6 ps)
   [INFO RSZ-0032] Inserted 7236 hold buffers.                   (hold met to its 5 ps margin, r12: 808 and short of it)

Global routing, detailed routing and the later checks have not run on this netlist.
