r24: ``make signoff`` from a clean checkout of the RTL at the head
==================================================================

Run r24 is the layout that the flow gives from a clean checkout with the RTL at the head: one checkout (a Git worktree) with an empty build folder, on 2026-12-25. The RTL at the head differs from run r23's (commit 5be95c8) only in the write's replay yield at replay depths above 8; at the design's depth of 8 the logic is the same, but synthesis maps it to another netlist, so r24 is a layout of its own and r23's databases and views do not stand for it.

Three calls ran in that checkout. The stages before the ECO ran once, in the first call; the later calls redid the stages whose inputs had changed by content (the ECO and what follows it), which the stage stamps decide.

.. list-table::
   :header-rows: 1

   * - Call
     - Commit
     - Result
   * - ``make signoff`` from 19:13 UTC
     - 0b703b5
     - synthesis to detailed route in 65 minutes (5_route.odb at 20:18; 0 violations, 24.5 GB peak at twelve threads). The ECO's first repair session stopped in its first minute: ``repair_timing`` removed a buffer on the worst path (``u_axi_port.w_spare[573]/D``, -6.69 ps at SS on the SPEF), and the router's incremental mode, joining the two routed nets at the buffer's pins, found no segment end there (``[ERROR GRT-0703]``, ``flow/eco.tcl`` line 221). The layout row failed after 81 minutes, and the 21 rows after it failed on the missing ``6_final.odb`` (21 of 23 failed, 91 minutes in all). Commit 0b703b5 changed only the ECO's last swap session and apply step, so the scripts up to that repair session are those of commit d50d855
   * - ``make signoff`` from 21:15
     - f8af127
     - the ECO ran with ``-skip_buffer_removal``: the first pass ended at -9.86 ps at SS once routed on the same path, the swap sessions found no cell to swap on it (every cell already SLVT), and the second repair's pin swap took it to -10.93 ps. The last swap session started at -10.59 ps, and the call was stopped there
   * - ``make final`` from 22:21
     - 7619f30
     - the ECO and the final stage (below), 59 minutes

Layout
------

Synthesis to detailed route ran once (first call, at eight threads and twelve for detailed routing); the ECO and the final stage are those of the third call.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement (3_place.odb, 19:31)
     - setup -77.1 ps at SS (TNS -13,249.7 ps) on ideal clocks before any repair, on ``u_axi_port.w_head[394]/D``, against the plan's -47 ps (r23: -44.3 ps on ``w_head[558]``); 27,342 um2 at 44%
   * - Clock tree and repair (4_cts.odb, 19:47)
     - 29,311 um2 at 47%
   * - Global route with repairs (5_1_grt.odb, 19:54)
     - setup -11.99 ps at SS (TNS -473.1 ps)
   * - Detailed route (5_route.odb, 20:18)
     - 0 violations, 1,317,859 vias; 19 min 24 s at twelve threads, 24.5 GB peak
   * - ECO, pass 1
     - extracted: -11.28 ps at SS (TNS -194.4 ps); 67 threshold swaps to -6.69 ps on ``u_axi_port.w_spare[573]/D`` (the W valid input path, every cell on it SLVT); then, before the router's incremental mode opens, 4 buffers removed on that path, 3 nets joined: +5.09 ps on the SPEF; 6 slew buffers and 118 hold buffers; 323 nets routed again and 498 without wires routed
   * - ECO, pass 2
     - extracted: +5.33 ps; no swap, no buffer removed; 6 hold buffers (8 endpoints)
   * - ECO, last swap session
     - +5.33 ps at the start, no swap; its list holds no swap
   * - ECO, apply step (5_2_eco.odb, 23:16)
     - worst hold 2.31 ps on the SPEF; one hold swap (``u_hazard_tracker.replay_l2_txnid[3]`` L to R: the scan input of ``u_replay_queue.gen_entry[2].kind[1]`` from 2.31 to 12.27 ps); worst setup +5.33 ps and hold +3.01 ps on the SPEF before and after it is read again; no pin over the slew limit; every net of two or more pins has a wire
   * - Final (6_final.odb, 23:17)
     - setup +5.33 ps at SS (TNS 0) on ``u_axi_port.w_head[186]/D``; hold +3.01 ps at FF; every net of two or more pins has a wire; 29,361 um2 at 47%

The routed picture of the final database is ``runs/r24_final.png`` (``make final``, written by ``flow/route_image.py``).

Before the hold swaps moved to the apply step, the last swap session read the SPEF of both corners again after every trial swap. On r24's routed database and SPEF, a session that reads them six times in a row grows from 1.74 GB after ``read_db`` by 1.16 GB with each read (8.17 GB after the sixth), and frees none of it; this diagnosis script is not part of the project.

Own checks and views (A0)
-------------------------

On the final database, at four threads: the clock report (worst port register of ``clk`` 41.4 ps from the mean at SS, ``axi_rdata_reg[109]``, and 22.5 ps at FF, against 47.2 ps; clock slew 43.6 ps at TT; 6,332 hold buffers; tree spread 79.5 ps at SS), SLVT share 2.0%, utilization 47.2%, spares (2.24% of the other cells' area, every cell within 17.9 um of each spare kind) and the floorplan check (87 passed) all passed. ``make views`` built A0's views and ``check_views`` passed; the LEF and pin order equal r23's, and the Liberty and SDC views changed (commit e565cb0 holds them). ``make power-sources`` wrote ``signoff/mesh_bridge.sources.toml`` unchanged.

B0
--

``make b0-layout`` on r24's final database: the credit buffer moved to the two-credit net (``_056386_``, the OR3 of ``dat_credit[1]`` to ``[3]``) through ``spare_249_inverter_0`` and ``_1``, 3.3 um from the net's driver; the replay-full flag took ``spare_256_flop_1``, which joined chain 0; 0 routing violations, no cell added, removed, moved or resized, 16 chains traced unbroken, and every net wired ("B0: 0 failed checks"). The credit path reads 157.0 ps of setup on placement estimates. B0's views passed ``check_views`` and are committed with A0's.

Partial sign-off runs
---------------------

These are no sign-off: ``--only`` leaves checks out, and the runs were stopped at 00:48 UTC, when the session's working time was ending, before their last checks had ended. ``signoff run signoff/mesh_bridge.toml --only timing,logic,layout -j 5 --out build/signoff/a0_part`` on A0 and ``signoff run signoff/mesh_bridge_b0.toml --only timing -j 4 --out build/signoff/b0_timing`` on B0, from 23:21 and 23:48:

- A0: ``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``, ``grid``, ``placement``, ``power``, ``ir``, ``macros``, ``parasitics``, ``electrical``, ``slack`` and ``corners`` passed; ``frozen`` and ``antenna`` had nothing to judge (N/A). ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``routing`` had not ended when stopped.
- B0: ``parasitics``, ``electrical``, ``slack`` and ``corners`` passed; ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not ended when stopped.
- The ``slack`` figures, read from each run's ``timing/MODE/CORNER/sta.tsv``, are the same for A0 and B0: setup +5.57 ps at SS in ``func`` (``u_mesh_receive.rsp_in_txnid[0]/QN`` to ``u_mesh_receive.rsp_ok[7]/D``); hold +2.83 ps at FF (``axi_wdata[367]`` to ``u_axi_port.w_spare[367]/D``) and +6.27 ps at SS, in ``func`` and ``shift`` alike.

The function checks (``bench``, ``coverage``, ``mutants``, ``gatesim``), ``drc``, ``lvs``, ``rebuilt``, ``goals``, ``faults`` and ``record`` were not run on r24, nor any check of B0 outside the timing group. A whole ``make signoff`` of the head is still to be run.
