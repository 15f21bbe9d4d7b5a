r21: post-route ECO in two passes, threshold swaps first
=========================================================

Run r21 takes the routed database of run r20 (``5_route.odb``, the RTL of commit 78d27dc, 0 router violations) through the post-route ECO stage again, with ``flow/eco.tcl`` and the ``eco`` recipe of the Makefile changed as below, by ``make -o build/mesh_bridge/5_route.odb final`` at the route stage's twelve threads. Route and earlier stages are r20's.

What r20's ECO did
------------------

The routed database has -22.39 ps of setup at SS on its own SPEF (``reports/5_2_eco_before.rpt``), on the AXI write-address input path: ``axi_awvalid`` through two hold buffers and the input buffer to ``place11778`` (BUFx10_ASAP7_75t_SL), which drives a 91-pin net (``net11777``) to the multiplexers of the AW spare registers (``u_axi_port.aw_spare[*]``). On that SPEF the net already has 89 ps of wire to its far loads and 270 ps of slew there; its 8.1 kOhm of segments and 14.9 fF of wire are spread over 22 x 4.5 um.

r20's ECO changed two of the net's cells: it swapped the inputs of ``_130092_`` (the net moved from pin B to pin A) and upsized ``_130109_`` (NAND2x1 to NAND2x2). Each change gives the net other pins, so the whole net was routed again. The new route has nearly the same resistance and capacitance (8.3 kOhm, 15.1 fF) but another tree: 137 ps of wire and 411 ps of slew at the far loads, -94.55 ps at SS. The resizer had seen +6.55 ps, because a net that it changes loses its SPEF parasitics and, with no estimate behind it, it timed that net as a wire of no resistance or capacitance (warning EST-0027, wire load models, which the kit has none of).

Forms tried in r21
------------------

.. list-table::
   :header-rows: 1

   * - Form of the ECO
     - Predicted by the repair
     - Measured on the extracted result (SS)
   * - two passes, each repair and route; slew limit repaired with a 25% margin (240 ps); no estimate behind the SPEF
     - pass 1: no setup violation after 46 slew buffers in 35 nets and 203 hold buffers; pass 2: +6.29 ps
     - pass 1: -34.49 ps (``aw_spare[41]``), pass 2: -19.29 ps (``axi_rid_reg[2]``); pass 2 skipped the router, which left 23 nets without wires (fixed: nets without wires are counted and routed)
   * - the same, with every net first estimated from the placement and then the SPEF read over it
     - pass 1: no setup violation after 47 slew buffers in 35 nets and 165 hold buffers; pass 2: +0.22 ps
     - pass 1: -41.70 ps; a new buffer (``load_slew23677``, BUFx16f) drove 57 of the AW net's loads through 57.5 ps of wire, 178 ps of slew. Pass 2 was stopped
   * - threshold swaps first, with the SPEF read again after each round, in the session of the other repairs
     - -22.39 ps to +6.55 ps with 35 swaps, on the SPEF itself
     - not routed: ``repair_design`` then stopped with RSZ-0074 (a swapped cell's net could not be rebuilt from the incremental global route). Without the incremental global route, the first swap crashed in the router's callback (``GRouteDbCbk::instItermsDirty``)
   * - threshold swaps in a session of their own, then the other repairs in the next (the form committed)
     - see below
     - see below

With the estimate in place and the SPEF read after it, the timing of a database the repair has not touched is that of the SPEF alone (-19.29 ps with and without the estimate, on the same database). The 25% slew margin is withdrawn: the buffers it placed on the AW net made that path worse once routed.

The ECO stage now
-----------------

``make eco`` runs five sessions on ``5_route.odb``:

1. ``ECO_PHASE=extract``: the SPEF of the routed database and its report, as before.
2. ``ECO_PHASE=swap ECO_PASS=1``: threshold swaps only (``repair_timing -setup -sequence vt_swap``) to a 5 ps setup margin, in up to four rounds, reading the SPEF again after each round, so that each round starts from the timing of the routed wires. A swap keeps the cell's outline, pins and routing-layer obstructions (the R, L and SL views of a cell differ in their implant layers only, which the script checks), so the session writes its database without routing, and stops if any cell or net changed beyond its master.
3. ``ECO_PHASE=repair ECO_PASS=1``: slew and capacitance, any setup left (every move) and hold to 3 ps on that database and the same SPEF, then the detailed route of the touched nets and a new extraction.
4. and 5. The same two sessions on the first pass's result and its SPEF, with margins of 0, so that a first pass that closed leaves the second nothing to route.
6. ``ECO_PHASE=swap ECO_PASS=3``: a last swap session on the second pass's extracted result, which needs no route (``5_2_eco.odb``). It was added when the second pass's one slew buffer on the AW valid net cost 7.3 ps once routed; in r21 it was run by hand on that pass's output with the script as committed (the five sessions before it are unchanged by its addition, and the stamp of the stage holds the committed script).

Results
-------

Worst setup slack at SS and the worst hold endpoint at FF in the flow's report of each database (``reports/5_2_eco*.rpt``), all on the extracted SPEF of that database:

.. list-table::
   :header-rows: 1

   * - Database
     - Changes
     - Setup at SS (TNS)
     - Hold at FF
     - Max slew
   * - ``5_route.odb`` (r20's route)
     - 
     - -22.39 ps (-110.3 ps)
     - -15.00 ps (``read_l1_line[31]/SI``)
     - 426.2 ps at ``_120012_/A2`` (limit 320)
   * - ``5_2_eco_0.odb``, swaps of pass 1
     - 35 threshold swaps in one round, no net changed
     - +6.55 ps on the same SPEF
     - 
     - 
   * - ``5_2_eco_1.odb``, repair of pass 1
     - 3 slew buffers in 2 nets, no setup move, 165 hold buffers; 190 nets routed again and 275 new or unwired nets routed, 0 violations (13 min 48 s, 27.1 GB peak)
     - +4.78 ps (0)
     - -5.64 ps (``gen_bank[1].u_bank.l1_set[0]/SI``)
     - 322.7 ps at ``_130083_/A``, a load of the AW valid net
   * - ``5_2_eco_2.odb``, swaps of pass 2
     - none (setup met)
     - +4.78 ps
     - 
     - 
   * - ``5_2_eco_3.odb``, repair of pass 2
     - 1 slew buffer on the AW valid net; hold repair reported the -5.64 ps endpoint fixed at +2.56 ps with no cell added or changed; 2 nets routed, 0 violations (13 min 33 s)
     - -2.50 ps (-3.48 ps), ``aw_spare[46]``
     - -5.64 ps (the same endpoint)
     - 306.5 ps
   * - ``5_2_eco.odb``, swaps of pass 3
     - 1 threshold swap, no net changed
     - +7.16 ps (0)
     - -5.64 ps (the same endpoint)
     - 306.5 ps

Setup, slew and capacitance are met at the end of the stage; hold at FF is not, on one scan input of tracker bank 1 (-5.64 ps in the flow's report). The second pass's hold repair judged that endpoint on estimates and left it, so the miss stands in the flow's report; the sign-off's timing of this database has not been run. The threshold swaps, which keep every wire, close setup exactly as the SPEF predicts (-22.39 to +6.55 ps, -2.50 to +7.16 ps), while each routed pass moved away from its prediction (pass 1: +5 ps margin predicted, +4.78 ps measured; pass 2: met predicted, -2.50 ps measured).

Own checks on the final database, each by its make target at two threads: ``slvt-share`` passes (1.5%), ``utilization`` passes (46.9%), ``spares`` passes (2.15% of the other cells' area, every cell within 13.6 um of each spare kind), ``floorplan-check`` passes (87 of 87), ``scan-shift`` passes (16 of 16 chains shift a pattern through the final netlist), ``views`` builds and checks the A0 views (committed under ``views/a0/``), and ``clock-report`` fails: the ``clk`` port registers lie 48.7 ps from the mean at SS against its limit of 47.2 ps. The clock tree is r20's; the ECO does not touch it. Not run on this database: B0, the bad-input cases and the sign-off run.

Final database
--------------

``make final`` on ``5_2_eco.odb`` (fill, GDS, extraction; ``reports/6_final.rpt``): 29,172 um2 at 47%, setup +7.16 ps at SS with TNS 0, hold at FF -5.64 ps on ``u_hazard_tracker.gen_bank[1].u_bank.l1_set[0]/SI`` and +6.29 ps at SS, max slew 306.5 ps against 320 ps. ``runs/r21_final.png`` is its routed signal wiring (``flow/route_image.py``, written by the final stage).

.. image:: r21_final.png
