r18: sign-off checks of the final A0 database
=============================================

The final database of run r18 (``runs/r18_eco.rst``) was judged by the sign-off command group by group, each call with its own output folder, on commit 35e0beb with the pending list of this record's commit, and by the project's own scripts. No single run of the whole configuration has judged it yet, so this is no sign-off: the table says what each call ran and found.

Sign-off command
----------------

Each call ran in a worktree of commit 35e0beb whose build folder holds the databases of r18, as ``signoff run signoff/mesh_bridge.toml -j N --only GROUP --out build/signoff/GROUP``, several side by side. Where a check failed only because a pending row had nothing left under it, the row is removed in this commit; the table gives the check's own verdict. The worktree lies outside the project's usual place, so ``lock`` had no lock to compare there (N/A).

.. list-table::
   :header-rows: 1

   * - Call (jobs)
     - Check
     - Verdict
     - Figures and notes
   * - ``layout`` (2)
     - placement, macros, grid
     - pass (4 of 4, 11 of 11, 7 of 7)
     - 46.7% utilization, 17,865 um2 of placed cells, die 64,945 um2
   * -
     - routing
     - pass but for the stale row
     - 0 router violations, 1,026,456 um of wire, 1,294,644 vias; 5,164 s, the longest check
   * -
     - antenna
     - N/A
     - the kit has no antenna rules
   * -
     - power, ir
     - pass but for the stale rows
     - 232.6 mW on the workload (170.1 mW of it the SRAMs, from ``power.macro_mw``); static drop 2.74% (19.2 mV) on VSS and 2.41% on VDD from 276 feed points a rail
   * - ``decks`` (2), ``drc`` (6)
     - lvs
     - pass but for the stale row
     - every pin traced to its net, no open or short; the SRAMs are black boxes (578 s)
   * -
     - drc
     - pass but for the stale row
     - no marker outside the 15 rules that stock blocks break (49,321 markers in those) on 133 of the 663 windows (3,061 s). The first ``decks`` call was stopped during its DRC to give the B0 route memory and rerun as ``drc``
   * - ``timing`` (2)
     - corners
     - pass (11 of 11)
     - one set of RC rules serves the slow and the fast corner
   * -
     - slack, electrical, parasitics
     - pass but for the stale rows
     - setup +2.7 ps at SS (``u_axi_port.w_spare[60]`` from ``axi_wvalid``), +110.3 ps at TT, +155.1 ps at FF; hold +2.9 ps at FF, +4.0 ps at TT and +6.0 ps at SS, all on scan inputs; worst slew 315.4 ps at SS against 320 ps
   * -
     - clocks, sdc, constrained, exceptions
     - error, no verdict
     - the audit of ``func`` at SS had not finished after 60 minutes (the tool's default time-out at ``patience = 3``) while the machine ran the B0 route and other checks beside it; the configuration now sets ``patience = 6``, and the audits were started again as ``clocks,sdc,constrained,exceptions`` (2)
   * - ``logic`` (2), then ``rtl,crossings`` (2)
     - size, structure, equiv, rtl, crossings
     - pass (2 of 2, 7 of 7, 6 of 6, 6 of 6, 6 of 6)
     - equiv and rtl compare with ``scan_en`` at 0 and leave the 16 scan outputs out; 54 crossings. The first ``logic`` call was stopped after equiv for memory and the rest rerun
   * -
     - frozen
     - N/A
     - A0 freezes nothing
   * - ``lock,design,bench,coverage,mutants,gatesim`` (3)
     - design
     - pass (14 of 14)
     -
   * -
     - bench
     - open, 15 of 16
     - run ``throughput`` fails as listed (``throughput_phases``); read and write 2.0 cycles a line, read request latency 5 cycles
   * -
     - coverage, mutants
     - open
     - not computed while a bench run fails, as listed
   * -
     - gatesim
     - open, 22 of 24
     - every other run passes on the synthesized and the final netlist from three random starts and from all ones; ``throughput`` fails on both, as listed
   * - ``rebuilt,levels,goals,faults`` (2), then ``rebuilt``
     - faults
     - pass (1 of 1)
     - the planted reset fault fails ``make xcheck``
   * -
     - levels
     - N/A
     - no hardened block inside
   * -
     - goals
     - error
     - a call without the bench and placement has no figures to judge; the figures measured in the other calls (2.0, 2.0, 5 cycles, 64,945 um2) lie within the goals
   * -
     - rebuilt
     - pass (6 of 6)
     - the views committed under ``views/a0/`` equal those built from the final database; the first call read the configuration of 35e0beb, which listed none
   * - none
     - record
     - not run
     - no call used ``--record``, so ``runs/signoff.csv`` still holds the figures of r11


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

