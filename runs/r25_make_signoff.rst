r25: ``make signoff`` of the head from a clean checkout
=======================================================

Run r25 is one ``make signoff`` at commit 2181d70 in a clean checkout (a Git worktree with an empty build folder), on 2026-12-26 from 01:46 to 07:01 UTC. It builds A0 to GDS, B0 from the final A0 database, the hand-off views of both, the sign-off runs of both with ``--record``, and every own check with its bad-input case. Nothing was built before it. The target's summary (``build/mesh_bridge/signoff_summary.txt``, printed at its end) reads **0 of 23 failed**, 315 minutes for the whole target.

The layout is run r24's again (``runs/r24_clean_call.rst``), figure for figure: placement -77.1 ps at SS on ``u_axi_port.w_head[394]/D``, the ECO's 67 threshold swaps to -6.69 ps and the four buffers removed on the W valid path, +5.33 ps at the start of its second pass, and the sign-off's ``rebuilt`` check finds the views of A0 and B0 equal to those committed from r24 (6 of 6 on each). The flow repeats from committed files at its pinned thread counts (eight, and twelve for detailed routing and the ECO).

Rows of the target
------------------

From the summary, in minutes (wall time, rounded):

.. list-table::
   :header-rows: 1

   * - Row
     - Result
     - Minutes
   * - b0-synth, xcheck (beside the layout)
     - pass
     - 2, 0
   * - layout (``make final``)
     - pass
     - 142
   * - power-sources, views
     - pass
     - 0, 4
   * - signoff (A0)
     - pass, **SIGNOFF PASS**
     - 138
   * - scan-shift, clock-report, slvt-share, utilization, spares, floorplan-check
     - pass
     - 3, 7, 0, 0, 0, 3
   * - utilization-case, spares-case, floorplan-case, scan-shift-case, views-case
     - pass
     - 0, 2, 4, 3, 0
   * - b0-layout, b0-views
     - pass
     - 27, 4
   * - signoff-b0
     - pass, **SIGNOFF PASS**
     - 135
   * - b0-scan-shift, b0-cones, b0-cones-case
     - pass
     - 3, 2, 2

Stage times of the layout row, from the stage outputs' dates: synthesis 2 min, floorplan and grid 0.5 min, placement 16.6 min, clock tree 6.3 min and its repair 9.2 min, global route with repairs 7.6 min, detailed route 27 min, the ECO 68 min (extraction, pass 1 with its repair and route, pass 2, the last swap session and the apply step), final database, GDS and extraction 5 min.

Sign-off runs
-------------

Both runs were started by the target with ``--record``; each wrote its 16 figures to ``runs/signoff.csv``.

A0 (``signoff run signoff/mesh_bridge.toml``, 8,271 s): ``SIGNOFF PASS mesh_bridge: 30 passed; not applicable: frozen, antenna, levels, record``.

B0 (``signoff run signoff/mesh_bridge_b0.toml``, 8,101 s): ``SIGNOFF PASS mesh_bridge_b0: 30 passed; not applicable: antenna, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup at SS (``slack``)
     - +5.567 ps, ``u_mesh_receive.rsp_in_txnid[0]/QN`` to ``u_mesh_receive.rsp_ok[7]/D``
     - the same
   * - hold at FF / SS
     - +2.835 ps, ``axi_wdata[367]`` to ``u_axi_port.w_spare[367]/D`` / +6.274 ps
     - the same
   * - port skew of ``clk`` at SS, clock slew at TT (``clocks``)
     - 38.2 ps (limit 47.15 ps, ``axi_rdata_reg[109]``), 43.6 ps (limit 60)
     - 38.2 ps, 43.6 ps
   * - cells (``size``)
     - 107,808 synthesized, 101,259 without buffers and ties
     - 107,808, 101,283
   * - placement
     - 126,612 cells, 18,157 um2 of cells, 47.2% utilization
     - the same
   * - routing
     - 0 violations, opens and shorts; 1,042,366 um of wire, 1,319,600 vias
     - 0; 1,042,478 um, 1,319,712 vias
   * - drc, lvs
     - no marker beyond the 49,750 in the 16 rules that stock blocks break, on 133 of 663 windows; every net traced
     - the same
   * - power, ir
     - 234.3 mW for the workload (170.2 mW the SRAMs' estimate); drop 2.75% on VSS (19.2 mV), 2.41% on VDD
     - the same
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24; lines 99.64%, branches 99.47%; mutants 96.7% (29 of 30) and control 100% (20 of 20), survivor 20
     - the same
   * - frozen
     - not applicable
     - ports, pins, pin order, outline, placement, base layers and clock tree: 0 changes

Own checks
----------

A0, on the final database: the clock report (worst port register of ``clk`` 41.4 ps from the mean at SS and 22.5 ps at FF, against 47.2 ps; clock slew 43.6 ps at TT; 6,332 hold buffers), SLVT share 2.0% (2,519 of 126,612 cells), utilization 47.2% (band 44% to 48%), spares (397 um2 in 267 groups, 2.24% of the other cells, every cell within 18.3 um of each spare kind) and the floorplan check passed, as did each bad-input case. Every scan chain shifts a pattern through the final netlists of A0 and B0 (16 chains; B0 adds ``spare_256_flop_1`` to chain 0).

After the target, ``make b0-credit-slack`` on the same databases (at four threads) read the worst setup slack at SS through the credit buffer's output (the credit-to-issue path) on extracted parasitics: 150.8 ps on A0 and 164.4 ps on B0, against the plan's 60 ps.

Not run in r25: ``signoff run --release``, which the placement miss listed in ``signoff/pending`` (``placement_setup``: -77.1 ps at placement against the plan's -47 ps) keeps from a release.
