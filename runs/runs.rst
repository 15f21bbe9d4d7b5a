Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 28 ps uncertainty and 5% OCV, on ideal clocks before the tree. Hold, overflow and DRC are blank until the stages that produce them have run.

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
