r17: the RTL of fa446a4 through the clock tree, global and detailed routing
===========================================================================

Run r17 lays out the RTL of commit fa446a4 (findings R19 and R21 and the long paths of the tracker and the merger) with the flow of commit 8172fa1. Synthesis, floorplan and placement are those of the CI flow's placement of the same commit (``make ci-flow``, eight threads, copied to ``build/r17``). The clock tree ran at six threads, global routing at eight and detailed routing at twelve (``make cts``, ``make grt`` and ``DROUTE_SNAPSHOT_DIR=build/r17/drt make route`` with ``RESULTS=build/r17``).

Placement
---------

The density map of the placed database:

.. code-block:: text

   Mean over the row area: 0.326 (15885.9 um2 of cells in 48716.1 um2 of rows outside macros)
   Densest bin: 0.554 at x 210.0 to 215.0 um, y 45.0 to 50.0 um
   Density over 0.5: 33 bins (1.7%), over 0.6: none

.. image:: r17_density.png

The placed database reads -101.5 ps of setup at SS and 35.5 ns of TNS (r15, the frozen RTL with the same flow: -73.5 ps and 12.3 ns). Placement repairs slew and capacitance only, so these are figures before any timing repair, and the clock tree stage below takes them to -5.5 ps. The worst endpoints, ``u_response_merger.complete[111]`` and ``u_axi_port.w_head``, lie off the paths that the RTL batch changed. They were not studied further, since the repair after the tree closes them.

Clock tree
----------

.. code-block:: text

   Clock: registers at slow before the leaf balance, -55.0 to 59.8 ps from the mean, standard deviation 15.4 ps
   Clock: leaf balance round 0, 130 of 1948 leaves delayed
   Clock: leaf balance round 1, 52 of 1948 leaves delayed
   Clock: registers at slow after the leaf balance, -23.8 to 58.8 ps from the mean, standard deviation 14.9 ps
   Clock: registers at fast after the leaf balance, -18.2 to 40.1 ps from the mean, standard deviation 10.7 ps
   Clock: 21 SRAM clocks, predicted error up to 11.5 ps; measured lead at FF 35.6 to 58.9 ps
   Clock: port registers at slow, -26.9 to 38.1 ps from the register mean
   Clock: port registers at fast, -18.3 to 25.1 ps from the register mean

The spread of the ``clk`` tree at SS falls from 114.8 to 82.6 ps, and the port registers stay inside the 47 ps window at both corners. The setup repair after the tree ends at -5.5 ps (``u_axi_port.w_head[190]``). Hold causes and repair:

.. code-block:: text

   Hold at fast under 5 ps before repair: 1367 from inputs, 1890 scan inputs, 0 macro inputs, 368 register paths with capture over 20 ps after launch, 122 others
   Hold at slow under 5 ps before repair: 937 from inputs, 656 scan inputs, 0 macro inputs, 49 register paths with capture over 20 ps after launch, 0 others
   Hold repair: 5863 cells added

After hold repair the setup at SS reads -35.5 ps (TNS -1.23 ns), on the enables of the leaf clock gates of the replay queue's payload (``gen_entry[4].u_payload_gate.u_icg_leaf10/ENA``). A gate's clock arrives ahead of its registers' clocks, so its enable has less of the period than a register input.

Global route
------------

.. code-block:: text

   M2              911338        416218           45.67%             0 /  0 /  0
   M3             1550446        549644           35.45%             0 /  0 /  0
   M7             1064702         10746            1.01%             0 /  0 /  0
   Total          7495897       1790648           23.89%             0 /  0 /  0
   worst slack max -16.45      tns max -101.87                                     (SS, ps)

Global routing has no overflow. Repair on its wires added 879 hold buffers. The second global route reads -16.5 ps of setup at SS on clock-gate enables of the tracker's map (``gen_map[165].u_map_gate``), hold -4.7 ps on tracker scan inputs, and one pin at 351 ps against the 320 ps slew limit, all left to the post-route ECO stage.

Clock report at global route
----------------------------

``make clock-report CLOCK_STAGE=5_1_grt RESULTS=build/r17`` (5 minutes) on the global-routed database:

.. code-block:: text

   clk tree skew at slow: 83.8 ps, earliest 531.2 ps (u_hazard_tracker.replay_l1_index[2]/CLK), latest 615.0 ps (u_hazard_tracker.gen_bank[2].u_bank.l1_tag[12]/CLK)
   clk tree skew at fast: 56.2 ps, earliest 326.6 ps (u_write_buffer.freed[5]/CLK), latest 382.8 ps (u_hazard_tracker.gen_bank[2].u_bank.l1_tag[12]/CLK)
   clk setup paths at slow: capture minus launch down to -75.0 ps from u_hazard_tracker.gen_bank[2].u_bank.l1_tag[12] to u_hazard_tracker.replay_l2_way[0] (slack 50.1 ps)
   clk hold paths at slow: capture minus launch up to 64.6 ps from u_hazard_tracker.u_replay_queue.candidate_line[36] to u_hazard_tracker.replay_l1_line[36] (slack 27.3 ps)
   clk hold paths at fast: capture minus launch up to 42.6 ps from u_hazard_tracker.gen_bank[2].u_bank.entry_valid[1][80] to u_hazard_tracker.gen_bank[2].u_bank.entry_valid[0][114] (slack 6.4 ps)
   slow worst port register 42.5 ps from the mean, fast 29.7 ps (limit 47.2 ps)
   typical clock slew at the registers 41.8 ps worst, 0 over 60 ps
   SRAM clock pins at fast: 38, -63.9 to -40.7 ps from the register mean
   Hold buffers: 6742, 0 of them at SRAM inputs

The latest leaves sit in tracker bank 2, whose tag and valid registers are clocked about 54 ps after the mean at SS. The worst setup path with a late launch still has 50 ps of slack, so the late side costs hold buffers rather than setup. Every limit of the report is met.

Detailed-routing memory
-----------------------

The router divides the die into workers of seven by seven global-routing cells (0.57 um each, 4 um a side) and runs them in four checkerboard groups, so that no two workers of a group touch. Each group is one batch on this die (about 1,040 workers), and a worker keeps its graph and its routes until the whole batch has ended. The router's progress lines show it. The violation count, which changes only when a batch ends, moves between 20 and 30%, between 50 and 60% and between 70 and 80% of the iteration, and the memory climbs within the first batch:

.. list-table::
   :header-rows: 1

   * - Iteration 0
     - r14 (8 threads)
     - r17 (12 threads)
   * - 10%
     - 3 min 28 s, 15.1 GB, 0
     - 3 min 10 s, 15.6 GB, 0
   * - 20%
     - 10 min 8 s, 29.1 GB, 0
     - 8 min 2 s, 29.7 GB, 0
   * - 30%
     - 15 min 37 s, 34.5 GB, 8,366
     - 12 min 53 s, 35.0 GB, 7,663
   * - 50%
     - 37 min 10 s, 36.8 GB, 8,366
     - 27 min 36 s, 36.8 GB, 7,663
   * - 60%
     - 49 min 36 s, 37.9 GB, 16,407
     - 39 min 39 s, 38.9 GB, 16,009
   * - 80%
     - 1 h 25 min, 43.0 GB, 21,637
     - 1 h 3 min, 44.4 GB, 21,103
   * - 100%
     - stopped at 80%
     - 1 h 33 min, 45.1 GB, 26,033 (38,065 with the rechecks at the end), peak 47.3 GB

At twelve threads the memory follows r14's at eight, point for point. So it grows with the number of workers that a batch holds, which is a quarter of the die, and not with the thread count, the allocator (r12's trials with jemalloc and two arenas) or the debug snapshots. The thread count can therefore go up to what the machine has, which shortens the route without costing memory. What a worker keeps depends on how hard its area is to route. Run r18, with the cells and the clock rule that the diagnosis below points at changed, held 18.5 GB at the end of the first batch against r17's 35.0 GB (``runs/r18_pin_access.rst``).

Iteration 0
-----------

Pin access took 6 minutes and iteration 0 1 h 33 min. The iteration ended with 38,065 violations (r11: 45,975):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    423      0    263      0     33      0      0      0
   EOL                  0   1924      0    222      0    133      0     12      0      1      0      0
   Metal Spacing      201    883      0   1976      0    742      0    174      0      2      0      0
   Recheck             14   6629      0   3962      0   1173      0    220      0     32      0      2
   Short                0   2657     67    472     26    575     37    138     15     63      3      0
   eolKeepOut           0  13266      0    776      0    883      0     60      0      6      0      0

Iteration 1 reached 10% after 13 min 40 s at 45.8 GB, at which rate it would have taken over two hours. The route was stopped there, since it could not end within the working session, and the machine was given to the diagnosis below. The router's database after iteration 0 (``build/r17/drt/drt_iter0.odb``) is kept.

The router writes no report for iteration 0, so the markers were taken from that database with the router's own checker (``drt::check_drc`` on the whole die, 8 minutes, up to 36 GB). It counts 22,961 markers, without the rechecks. ``make marker-map`` draws them and now also counts the markers on M1, V1 and M2 by the standard cell under them:

.. code-block:: text

   Markers on M1, V1, M2 by the cell under them: 15450, 500 over no cell
   Cell                Cells  Markers    Share   Per cell
   AO221x1              1935     3809    24.7%      1.968
   SDFHx1              20879     3689    23.9%      0.177
   AO21x1              16799     2168    14.0%      0.129
   AO32x1               2804     1697    11.0%      0.605
   AND3x1               3953      533     3.4%      0.135
   OA211x2              1467      503     3.3%      0.343
   OR3x1                2535      463     3.0%      0.183
   OA21x2               6093      246     1.6%      0.040
   NOR2x1              11197      232     1.5%      0.021

.. image:: r17_markers.png

The markers crowd the tracker's rows above and below its four banks, where the map and the replay queue put their multiplexers. Three cells stand out. AO221x1 (six pins in ten sites) draws 2.0 markers a cell, ten to fifteen times the scan flop or AO21x1, so under 2% of the cells carry a quarter of the pin-level markers. AO32x1 (six pins in eight sites) draws 0.6 and OA211x2 0.34. Together they hold 39% of the markers on M1 and M2. The flow now keeps AO221, AO32 and OA211x2 out of synthesis and repair (``flow/config.tcl``), so that the mapper builds that logic from AO21, AO22 and simple gates. The scan flop's rate is close to that of the common gates, and its count is fixed by the design.

The shorts point at the clock. Of the 5,747 shorts, 3,286 touch a clock net (2,084 of them on M2, at the registers' clock pins), although clock nets are 5% of the nets. The tree builder gives each root that it is handed a rule of double width and spacing, and the flow hands it 1,144 roots (the eight taps, the register clock and the net below every leaf clock gate), so 2,288 clock nets carried the rule into the densest rows. The flow now builds the trees with the default rule (``-apply_ndr none``, commit 48b3f7f). A further 1,244 spacing markers on M3 are between signal wires and the supply vias that join the M2 rails to the M5 straps. They are left as they are for now.

The routed signal wiring after iteration 0 (``flow/route_image.py`` on the database's DEF, fill and supply left out):

.. image:: r17_iter0_routed.png

B0 scripts on this layout
-------------------------

The B0 scripts ran on the tree database of this run (``make b0-layout b0-cones B0_INPUT=build/r17/4_cts.odb B0_UNROUTED=1``). A first try stopped because the replay-flag script counted the registers that two counter bits reach through the scan inputs as well: the scan order after the tree had made one counter bit feed the SI of the other counter's flop. The script now follows functional pins only. With that it passed all six of its layout checks (no cell added, moved or resized, 25 pins changed, all on spares or named nets, clock nets unchanged, 16 chains traced with the used spare flop in chain 0), and the changed cones equal the B0 RTL (3 of 3). At placement estimates the credit buffer's setup slack is 126.6 ps before the change and 160.0 ps after it, and the read-data flop of bit 4 has -1.5 ps of hold, which the routed run has to settle.

Not done
--------

No routed database, ECO, final database, GDS or sign-off run comes from this run. The next run (r18) lays out the same RTL without the three cells and without the clock rule, and its route is judged against the marker counts above.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Synthesis, floorplan, grid
     - 8
     - about 4 min
   * - Placement (CI flow)
     - 8
     - about 30 min
   * - Clock tree (``4_1_tree.odb``)
     - 6
     - 15 min
   * - Repair after the tree (``4_cts.odb``)
     - 6
     - 19 min
   * - Global route with its repairs
     - 8
     - 16 min
   * - Detailed route: pin access and iteration 0
     - 12
     - 6 min and 1 h 33 min
   * - Detailed route: iteration 1
     - 12
     - stopped at 10% after 13 min 40 s

Up to the global route the layout takes about 1 h 25 min. With iteration 1 at over two hours and later iterations still to come, and the sign-off run of r11 at 4 h 37 min, one ``make signoff`` does not yet fit in about six hours.
