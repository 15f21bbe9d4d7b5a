r22: layout of the RTL with the five mends
==========================================

Run r22 lays out the RTL of commit c052cb6 (the five mends of ``runs/r22_rtl_faults.rst``) with the flow of commit a08aa00: SRAM setup and hold checks derated to 55 ps, spares budgeted at 2.2% of the expected final cell area, and the second ECO pass repairing hold to a 3 ps margin. It is one ``make final THREADS=8`` in ``build/mesh_bridge`` on a new machine, started at 00:48 UTC on 2026-12-24 and stopped at 02:25 during the ECO's second repair, when the machine's working time ended; from 03:34 the second repair, the last swap session and the final stage ran again from the saved databases, by hand with the Makefile's commands and ``make -o build/mesh_bridge/5_2_eco.odb final``. Commit ad68d44 later renamed one net of the merger's SRAM columns so that Icarus can elaborate it; the logic is the same, but its netlist is not the one laid out here.

Two earlier starts were stopped. The first, on the RTL before the replay yield, placed with -122.9 ps at SS into ``u_hazard_tracker.idle``: the tracker's idle flop read the arbiter's grants, so the grant logic of L0 lay ahead of it. The idle flop now reads the offered candidates, which are flops. The second start was stopped in the tree stage when the replay yield went in, so that A0 is laid out once with every mend.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (3_place.odb, 01:07)
     - -104.5 ps at SS (TNS -5,475 ps) with ideal clocks, on ``u_reg_file.status_idle`` from ``u_burst_splitter.read_valid`` through the AND of the units' idle flags; spares 286 groups, 425 um2, 2.70% of the placed cells and 2.41% of the 17,630 um2 expected at the end
   * - Clock tree and repair (4_cts.odb, 01:19)
     - the repair ends at +10.0 ps on its own timing; 6,013 hold buffers (5,325 on the trial of the old RTL with the SRAM derates, 5,369 in r18); the stage report reads -25.5 ps on the clock-gate enables of the tracker's map (``gen_map[185]``)
   * - Global route with repairs (5_1_grt.odb, 01:26)
     - no overflow on any layer (M2 46.6%, M3 36.6%, M4 31.4% used), 1,278,869 um of wire; 29,409 um2 at 47%; setup -33.66 ps at SS (TNS -236.8 ps) on ``u_hazard_tracker.gen_bank[2].u_bank.u_sram.u_macro/addr_in[3]``, and the lookup clock-gate enables of banks 2 and 3 at -24 to -28 ps; hold at FF -5.62 ps on a scan input of the DAT receive buffer
   * - Detailed route (5_route.odb, 01:54)
     - 0 violations after five iterations (29,743 after the first), 1,043,864 um of wire, 1,326,344 vias; the router's last step took 23 min with a 24.5 GB peak at twelve threads
   * - ECO extraction (5_2_eco_before.rpt)
     - setup -19.63 ps at SS (TNS -85.4 ps) on the lookup clock-gate enable of tracker bank 3 (``u_icg_leaf10/ENA``); hold at FF -10.13 ps on ``u_axi_port.w_spare[524]/D``
   * - ECO threshold swaps, pass 1 (5_2_eco_0.rpt)
     - one cell swapped, no net changed: setup +5.52 ps at SS, TNS 0
   * - ECO repair, pass 1 (5_2_eco_1.odb)
     - 4 slew buffers on 2 nets, no setup violation, 164 hold buffers for 311 endpoints; 282 nets routed again and 290 new ones, 735 violations after the first iteration and 0 after the fourth (9 min 35 s, 27.9 GB peak at twelve threads); extracted: setup +5.52 ps at SS, hold -0.77 ps at FF on the scan input ``u_burst_splitter.beat_data[216]/SI`` from ``beat_data[221]``
   * - ECO threshold swaps, pass 2 (5_2_eco_2.odb)
     - no cell swapped
   * - ECO repair, pass 2 (5_2_eco_3.odb)
     - 3 hold endpoints, 2 hold buffers; the repair reported them met (worst +3.02 ps), 5 nets routed, 0 violations (7 min 46 s); extracted, ``beat_data[216]/SI`` still read -0.77 ps at FF. Its net (``beat_data[221]/QN`` to that SI pin and one gate input) has the same pins in 5_2_eco_1.odb and 5_2_eco_3.odb, so neither hold buffer went on it. (the second start, on the saved 5_2_eco_2.odb)
   * - ECO threshold swaps, pass 3 (5_2_eco.odb)
     - with commit e5858c4, hold under the 3 ps margin is mended by swapping the launching register to the next slower threshold: ``beat_data[221]`` from SDFHx1 L to R, the endpoint from -0.77 to +8.76 ps, worst setup unchanged at +5.52 ps; no net changed
   * - Final (6_final.odb, 04:39)
     - setup +5.52 ps at SS (TNS 0) on ``u_hazard_tracker.gen_bank[2].u_bank.u_sram.u_macro/wd_in[132]``; hold +3.02 ps at FF (``u_mesh_receive.gen_dat_entry[7].data[168]/SI``) and +10.15 ps at SS; worst slew 316.2 of 320 ps; 29,431 um2 at 47%

The sign-off's timing, run alone on the final database before the pass-3 hold swap (``signoff run --only slack``), read the same figures: setup +5.5 ps at SS in ``func``, and hold -0.8 ps at FF in ``shift`` on ``u_burst_splitter.beat_data[216]/SI``. That run was stopped once the miss was seen, and the swap above went in.

The worst paths at global route are the tracker's L0 paths: the grant and the set choice of each bank into its SRAM address and its lookup clock gate, which the replay yield and the stream shares lengthen by a gate each. From global route to the extracted route setup moved from -33.66 to -19.63 ps, on the same kind of path, and one threshold swap closed it.

The routed picture of the final database is ``runs/r22_final.png`` (``make final``, written by ``flow/route_image.py``).

B0 from the final A0
--------------------

``make b0-layout`` ran the B0 scripts on r22's final A0 database in 1,483 s (25 min), beside the A0 sign-off run: the credit buffer moved to the two-credit net (``_056430_``, an OR3 of ``dat_credit[1]`` to ``[3]``) through the spare inverters ``spare_267_inverter_1`` and ``spare_103_inverter_1``, 46.8 um from the net's driver; the flag set from ``u_reg_file.replay_full_tap``, cleared by ``error_clear[4]`` and reset from ``u_reg_file_reset``; the ERROR read path into ``u_reg_port.response_rdata[4]``; and ``spare_273_flop_1`` stitched into chain 0. The route of the touched nets ended with 0 violations (detailed route 11 min 43 s, 29.9 GB peak at twelve threads). The script's own checks passed: no cell added, removed, moved or resized of 1,197,702, 29 pins changed, all on spares or named by the scripts, 0 of 6,415 clock nets changed, 16 chains traced with the spare flop in chain 0.

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``b0-credit-slack``, setup at SS at the credit buffer on extracted parasitics
     - A0 86.5 ps, B0 124.6 ps (the plan asks for 60 ps; in r18 they were 55.1 and 36.0 ps)
   * - ``b0-views``
     - pass; the LEF, pin-order and both SDC views of B0 equal those of A0 but for their first line, which names the database; the Liberty views have the same area (28,973.3 um2) and differ in their timing tables
   * - ``scan-shift`` on B0
     - pass: 15 chains on ``clk`` and one on ``reg_clk`` shift through the final B0 netlist, chain 0 with 1,388 flops
   * - ``b0-cones``, ``b0-cones-case``
     - pass: the changed logic is proved against the B0 RTL; the broken copy fails the flag's next state and passes the other points

Sign-off runs and own checks
----------------------------

Both sign-off runs ran with ``--record`` side by side, seven threads each, by the branches of ``make signoff`` after the layout (A0 from 04:47, B0 from about 05:16, after the B0 layout and views), each after the built views had been copied into ``views/a0/`` and ``views/b0/`` (commits ee207a2 and bc7c916). The A0 run took 7,082 s and the B0 run 6,806 s; the two branches with every own check took 8,490 s. Nothing was rebuilt for them: the A0 database is the one that the stages above wrote across two sessions, not one ``make signoff`` from a clean checkout.

A0 (``signoff run signoff/mesh_bridge.toml``): **SIGNOFF PASS**, 30 checks passed; not applicable: frozen, antenna, levels, record. B0 (``signoff run signoff/mesh_bridge_b0.toml``): **SIGNOFF PASS**, 30 checks passed; not applicable: antenna, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - bench, gatesim, coverage, mutants
     - 16 of 16 and 24 of 24; read and write 2.0 cycles a line, read request latency 5 cycles; 99.63% of lines, 99.47% of branches; mutants 96.7% (survivor 20, ``rtl/replay_queue.sv`` line 262), control mutants 100%
     - the same
   * - size, equiv, rtl
     - 107,888 cells synthesized, 101,389 without buffers and ties (limit 150,000), 20,866 registers; layout netlist proved against the synthesis and the RTL with ``scan_en`` at 0
     - 107,729 and 101,169; proved against the B0 synthesis and RTL
   * - frozen, rebuilt
     - N/A; 6 of 6 views equal to ``views/a0/``
     - 7 of 7 against the A0 database (ports, pins, pin order, outline, placement, base layers, clock tree); 6 of 6 views equal to ``views/b0/``
   * - slack
     - setup +5.5 ps at SS (``gen_bank[2]`` ``l1_set[0]`` into SRAM ``wd_in[132]``); hold +2.7 ps at FF (``axi_wstrb[3]`` into ``u_axi_port.w_spare[515]``), +10.2 ps at SS; shift setup +759.9 ps at SS
     - setup +5.5 ps; hold +2.4 ps at FF (``spare_273_flop_1``, the flag flop, into ``u_reg_port.access_wdata[3]/SI``)
   * - clocks, sdc, constrained, exceptions
     - 16, 21, 19 and 3 items passed; port skew 46.6 ps, clock slew 41.1 ps
     - the same
   * - placement, macros, grid
     - 47.3% utilization, 18,227 um2 of placed cells, die 64,945 um2
     - the same
   * - routing
     - 0 router violations, 0 opens and shorts, 1,044,094 um of wire, 1,328,299 vias, no net above M7
     - 1,044,215 um, 1,328,412 vias, 0 violations
   * - drc, lvs
     - no marker outside the 16 rules that stock blocks break (49,947 in those) on 133 of 663 windows; every pin on its net
     - the same
   * - power, ir
     - 234.6 mW on the workload (170.2 mW of it the SRAMs' estimate); static drop 2.72% (19.1 mV) on VSS and 2.41% on VDD
     - the same

The own checks of both revisions, from the same branches (``build/mesh_bridge/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift`` (A0 and B0), ``scan-shift-case``
     - pass: 16 chains shift a pattern through each final netlist; the broken netlist fails chains 5 and 9
   * - ``clock-report CLOCK_STAGE=6_final``
     - **fails**: one port register of ``clk``, ``u_hazard_tracker.read_park_line[43]``, lies 51.6 ps from the mean at SS against 47.2 ps (41.3 ps at FF). It is the last flop of scan chain 2 and drives ``scan_out[2]``; without the scan ports the worst is 38.2 ps (``axi_rdata_reg[19]``). Tree spread 85.7 ps at SS and 64.8 ps at FF; 6,479 hold buffers; clock slew 41.1 ps at TT. Listed in ``signoff/pending``
   * - ``clock-report CLOCK_STAGE=4_cts``, run after the sign-off for the diagnosis
     - on the tree stage's database with estimated wires the same register is already the worst port register, 39.9 ps from the mean at SS (32.9 ps at FF), inside the limit; the routed and extracted clock wires add about 12 ps. Without the scan ports the worst is 33.2 ps at SS. A check of the chain ends after the tree, with a margin, would have seen it before routing
   * - ``slvt-share``
     - pass: 1.5% (1,930 of 127,390 cells)
   * - ``utilization``, ``utilization-case``
     - pass: 47.3% of the core; the case fails as expected
   * - ``spares``, ``spares-case``
     - pass: 425 um2 in 286 groups, 2.39% of the other cells, every cell within 16.8 um of each spare kind; the case at under 1.95% fails as expected
   * - ``floorplan-check``, ``floorplan-case``
     - pass (87 rules; spare area 2.36%); the case fails as expected
   * - ``views``, ``views-case``, ``b0-views``
     - pass; the broken copy fails on every expected rule
   * - ``b0-credit-slack``, ``b0-cones``, ``b0-cones-case``
     - pass (see above)
