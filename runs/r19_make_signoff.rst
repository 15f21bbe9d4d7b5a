r19: ``make signoff`` from a clean checkout
=========================================

Run r19 is one ``make signoff`` on a new machine with an empty build folder, at commit 6912a96 (the RTL of fa446a4, the flow of r18). It started at 13:22 and builds A0 to GDS, B0 from the final A0 database, the hand-off views of both, the sign-off runs of both with ``--record``, and every own check with its bad-input case. Nothing was built before it; the target's own summary (``build/mesh_bridge/signoff_summary.txt``) gives the wall time of each row.

The layout is run r18's again: the same netlist, 5,369 hold buffers after the tree, 0 router violations, 515 hold and 4 slew buffers in the ECO, +8.8 ps of setup in the flow's final report, 29,069 um2 and 47%, and hand-off views equal to those committed from r18 (the sign-off's ``rebuilt`` check passes 6 of 6 on both revisions). B0's script log and credit slack match r18's too (55.1 ps on A0, 36.0 ps on B0 at the credit buffer, ``make b0-credit-slack``). The flow therefore repeats exactly from committed files at its pinned thread counts.

Wall time by stage
------------------

The A0 stages ran one after another at eight threads (twelve for detailed routing and the ECO), with B0 synthesis and the reset simulation beside them. Times are from the stage outputs' dates and the summary's rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Notes
   * - synthesis (A0; B0 beside it)
     - 2 min (B0: 124 s)
     -
   * - floorplan, power grid
     - 0.6 min
     -
   * - placement
     - 19 min
     -
   * - clock tree, then its repair
     - 11 + 11 min
     - 5,369 hold buffers
   * - global route with repairs
     - 11 min
     - no overflow
   * - detailed route
     - 46 min
     - pin access 6 min 5 s, then 36 min to 0 violations; 24.5 GB peak at twelve threads
   * - post-route ECO
     - 32 min
     - extraction 2 min, repair and the route of the touched nets (17 min, 27.4 GB peak), 0 violations
   * - final database, GDS, extraction
     - 8 min
     -
   * - A0 layout row (all of the above)
     - 8,596 s (2 h 23 min)
     -
   * - A0 views (three jobs)
     - 358 s
     - ``check_views: PASS``
   * - B0 layout
     - 2,408 s (40 min)
     - pin access 9 min 52 s, detailed route 19 min, 32 violations after iteration 0 and 0 after iteration 1; 29.5 GB peak, beside the A0 sign-off run
   * - B0 views
     - 367 s
     -

Sign-off runs
-------------

Both runs were started by the target with ``-j 7 --record``.

A0 (``signoff run signoff/mesh_bridge.toml``, 11,808 s): **SIGNOFF OPEN**, 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, rebuilt, design, size, structure, equiv, rtl, crossings
     - pass
     - ``rebuilt`` 6 of 6 views equal to ``views/a0/``; 104,417 cells synthesized; equiv and rtl with ``scan_en`` at 0; 54 crossings
   * - bench, coverage, mutants, gatesim
     - open
     - bench 15 of 16 and gatesim 22 of 24: run ``throughput`` fails as listed (``throughput_phases``); coverage and mutants are not computed while a bench run fails; read and write 2.0 cycles a line, read request latency 5 cycles
   * - placement, macros, grid
     - pass
     - 46.7% utilization, 17,865 um2 of placed cells, die 64,945 um2
   * - routing
     - pass (5 of 5)
     - 0 router violations, 1,026,456 um of wire, 1,294,644 vias; 11,773 s
   * - power, ir
     - pass
     - 232.6 mW on the workload (170.1 mW of it the SRAMs' estimate); 2.74% (19.2 mV) static drop on VSS
   * - drc, lvs
     - pass
     - no marker outside the 15 rules that stock blocks break (49,321 in those) on 133 of 663 windows; every pin on its net
   * - corners, parasitics, slack, electrical
     - pass
     - setup +2.7 ps at SS, +110.3 ps at TT, +155.1 ps at FF in ``func``; hold +2.9 ps at FF, +4.0 ps at TT, +6.0 ps at SS; ``shift`` setup +774.6 ps at SS
   * - clocks, sdc, constrained, exceptions
     - pass (16, 21, 19 and 3 items)
     - the first verdict of the timing audits on any layout: about 45 minutes a mode at SS, ended 11,146 s into the run, within ``patience = 6``
   * - goals, faults
     - pass
     - the planted reset fault fails ``make xcheck``
   * - frozen, antenna, levels, record
     - N/A
     - A0 freezes nothing; no antenna rules in the kit; no hardened block; ``--record`` wrote 16 figures to ``runs/signoff.csv``

B0 (``signoff run signoff/mesh_bridge_b0.toml``, 11,818 s): **SIGNOFF OPEN**, 26 passed; open: bench, coverage, mutants, gatesim (the same listed miss, with B0's expected behaviour); not applicable: antenna, levels, faults (no fault is listed for B0), record. ``frozen`` passes 7 of 7 against the final A0 database (ports, pins, pin order, outline, placement, base layers, clock tree); ``equiv`` and ``rtl`` prove the B0 layout netlist against the B0 synthesis and RTL; ``rebuilt`` finds ``views/b0/`` equal to the built views. Its figures equal A0's but for the wiring: setup +2.7 ps at SS, hold +2.9 ps at FF, 232.6 mW, 2.74% drop, 0 router violations, 1,026,611 um of wire and 1,294,724 vias.

The routing check runs in tiles, each a session of its own, and started no new tile while the two runs' timing audits and their own processes (11 and 13 GB) held the memory.


Own checks
----------

The target runs every own check after each revision's sign-off run, and all passed there (its summary below). The same targets were also run by hand on the final databases of r19 while the sign-off runs went on (``make -o build/mesh_bridge/6_final.odb -o build/b0/6_final.odb TARGET THREADS=2``), so that their results were known before the target reached them; the table gives those runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``xcheck`` (in the target)
     - ``reset_xcheck: 1 passed, 0 failed``
     - 1 s
   * - ``scan-shift``
     - A0: 16 of 16 chains shift a pattern through the final netlist; B0: 16 of 16, chain 0 one flop longer
     - 216 s; 226 s
   * - ``b0-cones``, ``b0-cones-case``
     - 3 of 3 changed cones equal the B0 RTL; the broken copy fails the flag's next state only
     - 135 s; 132 s
   * - ``clock-report CLOCK_STAGE=6_final``
     - every limit met: port registers 40.3 ps from the mean at SS and 34.5 ps at FF; clock slew at TT 40.3 ps; ``clk`` tree spread 77.2 ps at SS and 60.6 ps at FF; 6,021 hold buffers
     - 516 s
   * - ``slvt-share``
     - 1.5% SLVT of 123,436 cells
     - 15 s
   * - ``utilization``
     - 46.7% of the core
     - 17 s
   * - ``spares``
     - 11 of 11; every cell within 17.8 um of each spare kind
     - 27 s
   * - ``floorplan-check``
     - 87 of 87 rules
     - 201 s
   * - ``utilization-case``, ``spares-case``, ``floorplan-case``, ``scan-shift-case``, ``views-case``
     - each fails its check on the broken copy with all the expected rules (1, 3, 6, chains 5 and 9, 6)
     - 35, 97, 228, 232 and 2 s (the views were built already)

The target's summary
--------------------

``make signoff`` took 23,729 s (6 h 35 min) from start to end. Its rows, with their wall times in minutes:

.. code-block:: text

   b0-synth           pass               2 min
   xcheck             pass               0 min
   layout             pass             143 min
   power-sources      pass               0 min
   views              pass               6 min
   b0-layout          pass              40 min
   b0-views           pass               6 min
   signoff            FAIL (exit 1)    197 min
   scan-shift         pass               4 min
   clock-report       pass               8 min
   slvt-share         pass               0 min
   utilization        pass               0 min
   spares             pass               1 min
   floorplan-check    pass               3 min
   utilization-case   pass               1 min
   spares-case        pass               2 min
   floorplan-case     pass               4 min
   scan-shift-case    pass               4 min
   views-case         pass               0 min
   signoff-b0         FAIL (exit 1)    197 min
   b0-scan-shift      pass               4 min
   b0-cones           pass               3 min
   b0-cones-case      pass               3 min
   make signoff       pass             395 min
   2 of 23 failed

The two failed rows are the sign-off runs, which end ``SIGNOFF OPEN`` and so are no pass. The last row is the whole target's wall time. The six-hour aim is missed by 35 minutes; the sign-off runs are the larger part, and the B0 branch is the longer one.
