r23: layout of the RTL with the write's replay yield
====================================================

Run r23 lays out the RTL of commit 5be95c8 (the replay candidate yields the new write's bank, with the rule that the head keeps at a replay depth of 8) with the flow of commit d31fbb9, which chooses the end of each ``clk`` scan chain against the port-register means once the clock tree is built. It is one ``make final THREADS=8`` in ``build/mesh_bridge``, started at 09:46 UTC on 2026-12-24. The ECO's second swap session stopped on its own check (a threshold swap that took one cell up a size); from there the ECO sessions and the final stage ran again by hand with the Makefile's commands and ``make -o build/mesh_bridge/5_2_eco.odb -o build/mesh_bridge/5_route.odb final``, first with commit 36fc2bb (the size change undone) and then the last swap session again with commit 31745f7 (hold on paths from a port mended by swaps on their cells).

The RTL at the head differs from 5be95c8 only in the write's yield at depths above 8. At the design's depth of 8 the two are equivalent: a Yosys proof of ``hazard_tracker`` of both commits (``read_slang -G REPLAY_DEPTH=8``, flatten, ``equiv_make``, ``equiv_struct``, ``equiv_simple``, ``equiv_induct``) proved all 79,353 points; at the module's own default depth of 16 the same script leaves ``replay_yields_write`` unproven, as it should. The proof was run outside the project and is not a committed check. Both sign-off runs' ``equiv`` and ``rtl`` checks passed on this layout against the RTL at the head.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement (3_place.odb, 10:03)
     - setup -44.3 ps at SS (TNS -7,972 ps) on ideal clocks, on ``u_axi_port.w_head[558]/D``, against the plan's -47 ps (r22: -104.5 ps); 27,343 um2 at 44%
   * - Clock tree and repair (4_cts.odb, 10:16)
     - port registers -28.4 to +33.5 ps from the register mean at SS before the chain ends were chosen; chain 2's end moved from ``u_hazard_tracker.gen_issue_slot[4].entry[48]`` (28.1 ps from the means) to ``gen_issue_slot[2].entry[51]`` (24.5 ps), chain 7's from ``gen_map[243].location[9]`` (31.0 ps) to ``location[1]`` (10.0 ps); 5,423 hold buffers (r22: 6,013); the stage report reads -9.37 ps at SS on ``u_hazard_tracker.queue_space_sent[0][0]``
   * - Global route with repairs (5_1_grt.odb, 10:21)
     - no overflow on any layer (M2 46.6%, M3 36.3%, M4 31.1%), 1,275,353 um; 29,332 um2 at 47%; setup -9.58 ps at SS (TNS -48.3 ps) on ``u_write_buffer.b_pointer_after[6]/D`` (r22: -33.66 ps)
   * - Detailed route (5_route.odb, 10:45)
     - 0 violations, 1,318,750 vias; 19 min 43 s at twelve threads, 24.5 GB peak
   * - ECO, pass 1
     - extracted: setup -13.97 ps at SS (TNS -102.4 ps); 49 threshold swaps to +6.37 ps; repair: 249 hold buffers for 293 endpoints, 273 nets routed again and 387 new ones, 0 violations (8 min 23 s, 27.5 GB peak)
   * - ECO, pass 2
     - extracted: -6.90 ps; the swap session's sequence took one cell up a size, which stopped it (no net may change there); with commit 36fc2bb that change is undone (-4.76 ps left) and the repair resized one cell and added 4 hold buffers (4 nets routed again, 29 new)
   * - ECO, last swap session
     - extracted: -21.88 ps; 60 swaps took setup to +6.39 ps, and left paths from ``axi_wdata`` into ``u_axi_port.w_spare`` at down to -2.87 ps of hold at FF. With commit 31745f7 the cells of those paths take the next slower threshold: 47 hold swaps, setup unchanged
   * - First final database (12:55)
     - setup +6.39 ps at SS; hold -0.05 ps at FF on ``u_axi_port.w_spare[40]/D``, which the swap session had read at +3.44 ps. The final's SPEF had no wire on that path's nets: the swap session had taken the wires off all 85 nets of its 60 swapped cells (the router's incremental mode, open in that session, drops them on a swap), so the database had 85 open nets. ``axi_bid[2]`` read 350.6 ps of slew at SS against 320 ps from the first ECO pass on (310 ps at global route)
   * - ECO, apply step (5_2_eco.odb, 16:08)
     - with commits fa76a94 and 164b9cf, ``flow/eco_apply.tcl`` applies the 60 swaps to ``5_2_eco_3.odb`` in a session of the database alone (every net keeps its wire) and gives the INVx1 that drives ``axi_bid[2]`` the L threshold (slew within the limit, setup +6.39 ps and hold +1.68 ps on the SPEF). The swap list was taken from the first ``5_2_eco.odb`` against ``5_2_eco_3.odb``, since the swap logic is the same at commit fa76a94 as at 31745f7. The session of commit fa76a94 that was to write the list itself was stopped by the kernel for memory after 55 minutes (35.8 GB resident, its SPEF read again after every trial swap, with the B0 stage beside it); up to there its log made the same swaps in the same order, but the list it writes has not been compared
   * - Final (6_final.odb, 16:10)
     - setup +6.39 ps at SS (TNS 0) on ``u_response_merger.complete[80]/D``; hold +1.68 ps at FF on ``u_axi_port.w_spare[22]/D`` and +11.37 ps at SS; worst slew 304.4 ps against 320 ps; every net of two or more pins has a wire; 29,353 um2 at 47%

The wire check of ``flow/wire_check.tcl`` fails on the first ``5_2_eco.odb`` (85 nets without wires) and passes on r22's final database and on this one.

The routed picture of the final database is ``runs/r23_final.png`` (``make final``, written by ``flow/route_image.py``).

A0 sign-off and own checks
--------------------------

``signoff run signoff/mesh_bridge.toml --record`` on the final database ended ``SIGNOFF PASS`` (30 checks passed, 7,468 s at seven jobs; figures in ``runs/signoff.csv``, commit 11aae0a):

.. code-block:: text

   setup/func/SS pass 0.00639 ns (at least 0), u_response_merger.data_write_slot[0]/QN to u_response_merger.complete[80]/D
   hold/func/FF pass 0.003048 ns (at least 0), u_burst_splitter.write_second_valid/QN to u_burst_splitter.write_addr[0]/SI
   port_skew/func/SS/clk pass 0.034289 ns (at most 0.04715), u_hazard_tracker.gen_issue_slot[2].entry[48]/CLK at 0.5704, mean 0.5361
   slew/func/TT pass 55.364 ps (at most 60), spare_100_flop_0/CLK; 0 of 21429 pins over
   drop/VSS pass 2.734 % (at most 3), 19.1 mV at u_response_merger.gen_column[7].u_sram.u_macro (494.23, 18.72)
   opens pass 0 of 126042 signal nets open

The own checks after it all passed: scan shift through all 16 chains, the clock report (worst port register of ``clk`` 39.8 ps from the mean at SS and 36.7 ps at FF, 28.0 ps at SS without the scan ports; 6,273 hold buffers; SRAM clock pins 77.8 to 108.2 ps ahead of the register mean at SS), SLVT share 1.7%, utilization 47.2%, spares 2.36% of cell area with every cell within 15.6 um of each spare kind, the floorplan check (87 passed), the views, and each bad-input case. The placement figure (-44.3 ps) and the port-register skew now meet the plan, so both rows left ``signoff/pending``.

B0
--

``make b0-layout`` ran the B0 scripts on r23's final A0 database in 2,326 s: the credit buffer moved to the two-credit net (``_056397_``, an OR3 of ``dat_credit[1]`` to ``[3]``) through two spare inverters, 79.5 um from the net's driver, and the replay-full flag took ``spare_277_flop_0``, which joined chain 0. Its sign-off run (``signoff run signoff/mesh_bridge_b0.toml --record``, seven jobs beside the A0 run) failed one check:

.. code-block:: text

   fail hold/func/FF: -0.006898 ns (at least 0), spare_277_flop_0/QN to u_reg_port.response_rdata[4]/D; 1 of 46428 endpoints miss, by 0.006898 ns in all
   fail hold/shift/FF: -0.006898 ns (at least 0), spare_277_flop_0/QN to u_reg_port.response_rdata[4]/D

The flag's read ran from the flag flop through the OAI21 alone; the B0 stage had estimated -5.1 ps there on placement parasitics and does not stop on a hold miss. With commit 5443667 the flag's inverted output reaches the OAI21 through two more spare inverters, one beside the flag flop and one beside the gate. The stage then ran again in 1,312 s (0 routing violations, 30.5 GB peak; its estimate +5.3 ps at that flop), the B0 views were committed (7a28233), and the sign-off run again at twelve jobs:

.. code-block:: text

   0.00639 ns (at least 0), u_response_merger.data_write_slot[0]/QN to u_response_merger.complete[80]/D
   0.002557 ns (at least 0), spare_277_flop_0/QN to u_reg_port.response_rdata[4]/D

It ended ``SIGNOFF PASS`` (30 checks passed; figures in ``runs/signoff.csv``, commit cc7c343). ``frozen`` finds ports, pins, pin order, outline, placement, base layers and clock tree equal to A0's. The own checks on this B0 passed: the credit slack at SS on extracted parasitics (77.8 ps on A0, 74.8 ps on B0, against 60 ps), scan shift through all 16 chains, and the B0 cones with their bad-input case. The first B0 sign-off run was stopped once the new B0 was built, since it judged the old one.
