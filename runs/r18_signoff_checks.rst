r18: sign-off checks of the final A0 database
=============================================

The final database of run r18 (``runs/r18_eco.rst``) was judged by the sign-off command group by group, each call with its own output folder, on commit 35e0beb with the pending list of this record's commit, and by the project's own scripts. No single run of the whole configuration has judged it yet, so this is no sign-off: the table says what each call ran and found.

Sign-off command
----------------

GROUP_TABLE_PLACEHOLDER

Own checks
----------

Each ran by ``make -o build/mesh_bridge/6_final.odb TARGET THREADS=2`` on the final database, one after another beside the sign-off calls; the times are wall times on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``xcheck``
     - ``reset_xcheck: 1 passed, 0 failed``
     - 4 s
   * - ``scan-shift``
     - 16 of 16 chains shift a pattern through the final netlist (15 of 1,367 or 1,368 flops on ``clk``, one of 53 on ``reg_clk``)
     - 1,366 s
   * - ``clock-report CLOCK_STAGE=6_final``
     - every limit met: port registers 40.3 ps from the mean at SS and 34.5 ps at FF (limit 47.2 ps); clock slew at TT 40.3 ps (limit 60 ps); ``clk`` insertion 487.6 to 564.8 ps at SS and 293.0 to 353.6 ps at FF, tree spread 77.2 and 60.6 ps; SRAM clock pins 71.1 to 112.2 ps ahead of the register mean at SS; 6,021 hold buffers, none at SRAM inputs
     - 875 s
   * - ``slvt-share``
     - 1.5% SLVT, 32.2% LVT, 66.3% RVT of 123,436 cells (limit 25% SLVT)
     - 32 s
   * - ``utilization``
     - 46.7% of the core (check band 44% to 48%): 17,490.4 um2 of logic and buffers, 374.8 um2 of spares, 204.2 um2 of taps, 10,999.6 um2 of macros
     - 51 s
   * - ``spares``
     - 11 of 11: 375 um2 in 252 groups, 2.14% of the other cells (accepted 1.8% to 3%); every cell within 17.8 um of each spare kind (limit 25 um)
     - 54 s
   * - ``floorplan-check``
     - 87 of 87 rules
     - 1,105 s
   * - ``power-sources``
     - rewrote ``signoff/mesh_bridge.sources.toml`` unchanged (276 feed points a rail)
     - 12 s
   * - ``utilization-case``, ``spares-case``, ``floorplan-case``, ``scan-shift-case``, ``views-case``
     - each fails its check on the broken copy with all the expected rules (1, 3, 6, chains 5 and 9, 6)
     - 61, 157, 373, 314 and 364 s
   * - ``views``
     - ``check_views: PASS`` on the LEF, pin order, both SDC and both Liberty views
     - about 12 min

