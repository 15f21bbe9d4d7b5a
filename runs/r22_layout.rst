r22: layout of the RTL with the five mends
==========================================

Run r22 lays out the RTL of commit c052cb6 (the five mends of ``runs/r22_rtl_faults.rst``) with the flow of commit a08aa00: SRAM setup and hold checks derated to 55 ps, spares budgeted at 2.2% of the expected final cell area, and the second ECO pass repairing hold to a 3 ps margin. It is one ``make final THREADS=8`` in ``build/mesh_bridge`` on a new machine, started at 00:48 UTC. Commit ad68d44 later renamed one net of the merger's SRAM columns so that Icarus can elaborate it; the logic is the same, but its netlist is not the one laid out here.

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
     - 3 hold endpoints, 2 hold buffers; the repair reported them met (worst +3.02 ps), 5 nets routed, 0 violations (7 min 46 s); extracted, ``beat_data[216]/SI`` still read -0.77 ps at FF. The session had been stopped by the end of the session that started the run, and was run again by hand with the Makefile's command on the saved 5_2_eco_2.odb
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
