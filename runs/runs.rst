Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 28 ps uncertainty and 5% OCV, on ideal clocks before the tree and on propagated clocks from the tree on; hold is the worse of SS and FF. Hold, overflow and DRC are blank until the stages that produce them have run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 8 8 8 14 20

   * - Run
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - 627daac
     -
     -
     -
     -
     -
     - 23,169 (depth 8)
     - ``r01_trial_synthesis.rst``
   * - r02
     - global placement
     - 3a69cd9
     - -1.71
     -
     -
     -
     -
     - 25,156
     - ``r02_first_placement.rst``
   * - r03
     - bench and mutants
     - 6e7121b
     -
     -
     -
     -
     -
     -
     - ``r03_mutants.rst``
   * - r04
     - placement
     - e268103
     - -0.468
     - -2,823
     -
     -
     -
     - 26,951
     - ``r04_placement.rst``
   * - r05
     - placement (CI flow)
     - 48c793e
     - -0.500
     - -2,865
     -
     -
     -
     - 26,147
     - ``r05_ci_flow.rst``
   * - r06
     - placement (CI flow)
     - e1f4ebf
     - -0.172
     - -4.09
     -
     -
     -
     - 26,013
     - ``r06_rtl_timing.rst``
   * - r07
     - clock tree
     - 37ed080
     - -0.062 (placed), +0.010 (tree)
     - -0.64 (placed), 0 (tree)
     - -0.072
     -
     -
     - 28,499
     - ``r07_clock_tree.rst``
   * - r08
     - global route (detailed routing running)
     - e79103c
     - +0.005
     - 0
     - -0.012
     - 0
     -
     - 28,611
     - ``r08_first_route.rst``
   * - r09
     - placement
     - 1f0c0bc
     - -0.006
     - -0.012
     -
     -
     -
     - 25,905
     - ``r09_tracker_age_limit.rst``
   * - r10
     - detailed route iteration 2, stopped (6,533 violations)
     - 3774933
     - -0.421 (placed), +0.010 (tree), +0.005 (global route)
     - -37.8 (placed), 0
     - 5 ps margin met on estimates
     - 0
     - 6,533 after iteration 2
     - 28,624
     - ``r10_first_full_pass.rst``
   * - r11
     - detailed route iteration 0 (45,975 violations), GDS, extraction, full sign-off run
     - 3d54517
     - -0.295 (placed), +0.007 (tree), -0.009 (global route), -0.055 (extracted)
     - -23.9 (placed), -0.31 (global route), -4.64 (extracted)
     - -0.007 (extracted, FF)
     - 0
     - 45,975 after iteration 0
     - 28,719
     - ``r11_routed_pass.rst``
   * - r12
     - global route; detailed route killed for memory at over 80% of iteration 0
     - 284819f
     - -0.295 (placed), +0.006 (tree), -0.055 (global route)
     - -23.96 (placed), -0.76 (global route)
     - -0.009 (global route, FF)
     - 0
     - 26,702 at 80% of iteration 0
     - 28,830
     - ``r12_route_oom.rst``
   * - r13
     - clock tree
     - 2b1b376
     - -0.140 (placed), +0.010 (tree)
     - -19.0 (placed)
     -
     -
     -
     - 26,872
     - ``r13_placement.rst``
   * - r14
     - detailed route, stopped at 80% of iteration 0
     - 62f61ed
     - -0.152 (placed), -0.045 (tree, after hold repair), +0.005 (global route repair), -0.017 (second global route)
     - -17.0 (placed), -1.26 (tree), -0.048 (global route)
     - -0.017 (global route, SS)
     - 0
     - 21,637 at 80% of iteration 0 (stopped)
     - 28,950
     - ``r14_spread_placement.rst``
   * - r15
     - clock tree
     - ff33fee
     - -0.074 (placed)
     - -12.3 (placed)
     -
     -
     -
     - 26,787 (placed)
     - ``r14_spread_placement.rst``
   * - r16
     - RTL batch, bench and model
     - fa446a4
     -
     -
     -
     -
     -
     - 24,260 (synthesis)
     - ``r16_rtl_batch.rst``
   * - r17
     - detailed route, iteration 0 (stopped in iteration 1)
     - 8172fa1 (RTL of fa446a4)
     - -0.016 (global route)
     - -0.102
     - -0.005
     - 0
     - 38,065 (iteration 0)
     - 28,884 (global route)
     - ``r17_routed.rst``
   * - r18
     - final database and GDS after the post-route ECO; sign-off checks by group
     - 48b3f7f to the route, 35e0beb for the ECO and final stages (RTL of fa446a4)
     - +0.003 (sign-off, SS); +0.009 (flow, final)
     - 0
     - +0.003 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules (deck, 133 windows)
     - 29,069 (final)
     - ``r18_pin_access.rst``, ``r18_eco.rst``, ``r18_signoff_checks.rst``
   * - r19
     - ``make signoff`` from a clean checkout in 6 h 35 min: A0 and B0 to GDS, views, both sign-off runs with ``--record`` (each SIGNOFF OPEN, 26 passed, open only on the listed throughput miss), every own check passed; r18's layout repeated exactly
     - 6912a96 (RTL of fa446a4)
     - +0.003 (sign-off, SS); +0.009 (flow, final)
     - 0
     - +0.003 (sign-off, FF)
     - 0
     - 0 (router); 0 beyond the stock rules (deck, 133 windows)
     - 29,069 (final)
     - ``r19_make_signoff.rst``
   * - r20
     - RTL change for finding R21 laid out to the final database (A0 only); all twelve bench runs pass on A0 and B0; the ECO route routed a 91-pin net again and lost setup
     - 9c9ab2f (RTL of 78d27dc)
     - -0.095 (flow, final)
     - -1.34
     - +0.003 (flow, FF)
     - 0
     - 0 (router)
     - 29,172 (final)
     - ``r20_rtl_r21.rst``
   * - r21
     - post-route ECO of r20's route reworked: threshold swaps on the SPEF first, two routed passes, a last swap session; setup, slew and capacitance met, hold at FF not (one scan input)
     - 7d1bd50 (RTL of 78d27dc; route of r20)
     - +0.007 (flow, ECO)
     - 0
     - -0.006 (flow, FF)
     - 0 (r20's global route)
     - 0 (router, both ECO routes)
     - 29,172 (ECO)
     - ``r21_eco.rst``
   * - r22
     - the RTL with the five mends to GDS: three ECO passes on the extracted route, the last one's hold swap closing a scan link at FF; sign-off runs of A0 and B0 in ``r22_layout.rst``
     - a08aa00 to e5858c4 (RTL of c052cb6)
     - +0.006 (flow, final)
     - 0
     - +0.003 (flow, FF)
     - 0
     - 0 (router, all routes)
     - 29,431 (final)
     - ``r22_layout.rst``
   * - r23
     - the RTL with the write's replay yield to GDS, scan-chain ends chosen after the tree; B0 rebuilt twice from it; both sign-off runs
     - d31fbb9 to 5443667 (RTL of 5be95c8)
     - +0.006 (sign-off, A0 and B0)
     - 0
     - +0.003 (sign-off, FF, A0)
     - 0
     - 0 (router, all routes)
     - 29,353 (final)
     - ``r23_layout.rst``
   * - r24
     - the RTL at the head from a clean checkout: ``make signoff`` stopped in the ECO (GRT-0703), then the ECO with buffer removal before the router's incremental mode, to GDS; B0 from it; own checks and a partial sign-off
     - 0b703b5 to 7619f30 (RTL at the head)
     - +0.005 (flow, final)
     - 0
     - +0.003 (flow, FF)
     - 0
     - 0 (router, all routes)
     - 29,361 (final)
     - ``r24_clean_call.rst``
   * - r25
     - ``make signoff`` of the head from a clean checkout: r24's layout again, B0, views, both sign-off runs (SIGNOFF PASS on A0 and B0) and every own check; 0 of 23 rows failed in 315 minutes
     - 2181d70
     - +0.0056 (sign-off, SS)
     - 0
     - +0.0028 (sign-off, FF)
     - 0
     - 0 (sign-off ``routing``)
     - 29,361 (final)
     - ``r25_make_signoff.rst``
