r18: B0 on the routed A0
========================

``make b0-layout`` ran the B0 scripts on the final A0 database of run r18 (``runs/r18_eco.rst``), twice: first with the credit change of commit 38af080, then with that of commit 93458e1. Both runs rewired spares only. The second run's own checks all passed; the first run's passed but for the clock check, as below:

.. code-block:: text

   PASS cells added or removed: 0 added, 0 removed, of 1205326
   PASS cells moved: 0 moved
   PASS masters changed: 0 changed
   PASS changed pins: 29 pins changed, 0 neither on a spare nor named by the scripts
   PASS clock nets: 0 of 6280 changed, 6280 after the change, pins compared
   PASS scan chains: 16 chains traced, 0 broken, spare_246_flop_0 in chain 0

Chain 0 goes from 1,368 to 1,369 flops; the other fifteen keep their lengths. The spares used, with their distance to the logic they serve (``b0_spares.txt`` of the second run):

.. code-block:: text

   credit_near_driver spare_244_inverter_0 214.14 113.53 4.5
   credit_near_buffer spare_59_inverter_1 236.33 115.69 8.6
   flag spare_246_flop_0 7.86 65.20 5.3
   held spare_246_nor2_0 7.78 65.47 4.0
   next_n spare_2_nor2_1 13.82 54.67 2.4
   next spare_248_nor2_0 17.01 64.94 2.2
   read_n spare_247_nand2_1 7.02 75.47 4.4
   data_n spare_246_inverter_1 6.78 64.94 4.1
   data spare_246_oai21_0 6.97 65.20 3.5

Routing
-------

The nets whose pins changed lost their wires and were routed again by the incremental global and detailed router, every other net fixed in the router's first iterations. The database holds 1,074,867 fillers, which made pin access slower than on the unfilled ECO database:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:24:47, elapsed time = 00:08:51, memory = 8953.54 (MB), peak = 8986.26 (MB)   (pin access)
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0267] cpu time = 01:54:37, elapsed time = 00:12:21, memory = 28256.54 (MB), peak = 29532.28 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:51:49, elapsed time = 00:24:26, memory = 28301.83 (MB), peak = 29663.05 (MB)

The second run reached zero violations in its second iteration (32 after the first). The whole stage, with the scripts' checks, GDS and extraction, took about 50 minutes beside the sign-off checks of A0. With other runs beside it, its 29.7 GB peak pushed the machine into swap for several minutes.

The first run's clock check compared the routed clock wires entry by entry and flagged all 6,280 clock nets, because the router writes every wire anew; the script now compares the clock nets' pins and leaves their wires to the sign-off's ``[frozen]`` clock-tree check against A0. On the first run's database that check passed (7 of 7 frozen items: ports, pins, pin order, outline, placement, base layers, clock tree).

Credit-to-issue slack
---------------------

``make b0-credit-slack`` reads each final database with its SPEF and reports the setup slack at SS of the path through the credit buffer:

.. list-table::
   :header-rows: 1

   * - Database
     - Slack at the credit buffer
     - Worst setup, flow's report
   * - A0, r18
     - 55.1 ps
     - +8.8 ps
   * - B0, first run: the buffer wired to the two-credit gate, 27.7 um away
     - 85.9 ps
     - -3.3 ps at ``u_flit_packer.dat_credit[3]``
   * - B0, second run: the net carried by a spare inverter beside the gate and one beside the buffer
     - 36.0 ps
     - +8.8 ps

Wired straight, the buffer skipped two gates of A0's one-credit logic but loaded the OR gate with the long wire, and the gate's other path, into bit 3 of the credit count, lost 28 ps. The two inverters keep that path as in A0 and put their own delay on the credit path. Neither meets the plan's 60 ps for this path, which A0 misses as well (``credit_slack_b0`` in ``signoff/pending``); B0's setup is met at every endpoint of the flow's report.

Sign-off checks of the second B0
--------------------------------

Run by group as for A0 (``runs/r18_signoff_checks.rst``), with ``signoff/mesh_bridge_b0.toml``:

.. list-table::
   :header-rows: 1

   * - Call (jobs)
     - Result
   * - ``logic`` (2)
     - size, structure, equiv, rtl, crossings and frozen pass (2 of 2, 7 of 7, 6 of 6, 6 of 6, 6 of 6, 7 of 7). The first call, on the first B0 with the configuration of 35e0beb, failed structure on the constant outputs and unread inputs that A0 lists under ``[[allow]]`` and B0 did not; the B0 configuration now lists them too
   * - ``decks`` (5)
     - lvs passes (7 of 7); drc passes (3 of 3): no marker outside the 15 rules that stock blocks break (49,321 markers in those) on 133 of the 663 windows
   * - ``layout`` (2)
     - placement, grid, macros, power and ir pass (4 of 4, 7 of 7, 11 of 11, 4 of 4, 2 of 2): static drop 2.74% (19.2 mV) on VSS and 2.41% on VDD, as on A0; antenna N/A. routing passes (0 router violations).
   * - ``timing`` (3)
     - slack, electrical, parasitics and corners pass (48 of 48, 13 of 13, 3 of 3, 11 of 11): setup +2.7 ps at SS and hold +2.9 ps at FF, as on A0; from the slack check's tables, ``u_flit_packer.dat_credit[3]`` +27.9 ps at SS, the flag flop's scan input +7.8 ps and read-data bit 4 +12.5 ps of hold at FF
   * - ``design,bench,gatesim`` (2)
     - design passes (14 of 14); bench open at 15 of 16 and gatesim open at 22 of 24, on run ``throughput`` alone, as listed for B0; read and write 2.0 cycles a line, read request latency 5 cycles
   * - ``rebuilt`` (1)
     - the views committed under ``views/b0/`` equal those built (6 of 6)

Own checks on B0: ``make b0-cones`` proves the credit buffer's input, the flag's next state and read-data bit 4 equal to the B0 RTL (3 of 3), and ``make scan-shift CHECK_INPUT=build/b0/6_final.odb`` passes all 16 chains, chain 0 with 1,369 flops.
