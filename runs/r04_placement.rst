r04: placement on the derived outline
=====================================

This run placed the RTL of commit e268103 (replay depth 16, per-unit reset copies) with the flow scripts of commit 477a3fb: floorplan, power grid, global placement, scan stitching, spare groups, repair and detailed placement. The picture is ``r04_placement.png``.

.. code-block:: text

   Core sizing: 12986 um2 of cells after synthesis, 15584 um2 with 20% growth, 312 um2 of spares, 287 um2 of taps, 11000 um2 of macros
   Core sizing: 488.59 x 120.96 um (59100 um2) for 46% utilization
   Design area 26951 um^2 46% utilization.
   worst slack max -467.7
   tns max -2823419.0

The outline follows the plan's rule (46% utilization of a 4:1 core, 20% growth over the synthesized area) from the measured cell area, which is 1.7 times the estimate, so the core is 488.6 x 121.0 um instead of 417 x 104 um.

What the picture shows: the standard cells crowd the request band and the west half of the data band, around the tracker banks and the replay queue, while the east end of the data band is nearly empty between the macro rows. The tracker and replay queue hold about 40% of the cells (r01), and most of the data band's logic follows them west. The spare groups sit on their 30 um grid.

What failed or went unchecked:

- Setup at SS misses by 468 ps, with a TNS of 2,823 ns spread over many endpoints, against the -47 ps bound for placement. The worst paths are logic depth in the tracker's arbiter and the replay queue's room count feeding the splitter, and the write buffer's allocate decode (r02). The RTL is being restructured for them.
- The spare gates of this run were marked dont_touch before global_connect, so their supply pins stayed unconnected (ODB-0383). The placement scripts now connect them first.
- Hold, the clock tree and routing were not run on this database.
