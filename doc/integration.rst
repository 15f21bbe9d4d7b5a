Mesh bridge integration
=======================

The mesh bridge is a hard block that the processor places twelve times, once between each I/O or accelerator agent and its mesh stop. Each instance fills the strip between the mesh stop on its north edge and the agent on its south edge. The ports, messages and registers are defined in Mesh bridge interface, and the design, with its floorplan and timing budgets, in Mesh bridge specification.

Outline and pins
----------------

The block is a 4:1 rectangle, planned at about 417 x 104 um and fixed at RTL freeze from the measured cell area. The final outline and pin positions are those of the LEF view, and the outline of each run is recorded in the table of runs.

===== =================================================================================
Edge  Ports
===== =================================================================================
North Mesh channels (``mesh_*``)
South AXI4 slave (``axi_*``)
West  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, register port (``reg_*``), ``scan_en``, ``scan_in``, ``scan_out``
East  None
===== =================================================================================

The block routes on M1 to M7, so M8 and above are left to the processor. The AXI data pins are grouped by 64-bit slice of the line in the order 0, 4, 1, 5, 2, 6, 3, 7 from west to east, and the DAT pins by flit slice above the same columns (see Mesh bridge specification, section Floorplan). The agent and the mesh stop should present their pins in the same order, so that the connections across each edge run straight. The pin order is delivered as a hand-off view.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``reg_clk`` at 200 MHz. The two clocks are asynchronous, and every crossing is synchronized inside the block. The crossings need no phase relation, but ``reg_clk`` must run at no more than a quarter of the ``clk`` frequency. ``reg_clk`` may be stopped while the core runs, since only register accesses need it. The agent and the mesh stop must run on ``clk``, because the AXI and mesh ports are timed to it without synchronizers.

``clk`` enters on the west edge at y = 64.8 um and ``reg_clk`` just above it. Inside the block ``clk`` runs along a spine to eight regional trees, and the port delays of the block count from the mean arrival at its registers (Mesh bridge specification, section Timing budgets). The Liberty views carry that insertion delay in their arcs, so the top balances its own registers against the views rather than against a fixed number. The SRAM clock pins are reached about 55 ps at FF ahead of the register mean, which the views also include.

The port budgets outside the block are those of Mesh bridge specification, section Timing budgets. They assume that each input is driven by a ``BUFx4_ASAP7_75t_L`` and that each output drives 4 fF.

Both resets are active low, may be asserted at any time, and are released through synchronizers inside the block. Each acts on its domain only (see Mesh bridge interface, section Resets). A core reset with work outstanding must be part of a reset of the agent and the mesh stop as well, because the home may be waiting for the bridge. To reset the bridge alone, software drains it first:

1. Set CONTROL.DRAIN. The bridge refuses new AW and AR requests and finishes the bursts that it has accepted. It holds no W beat of a refused burst, so the agent delivers the W beats of the accepted bursts and keeps the others.
2. Wait for STATUS.DRAINED.
3. Assert and release ``rst_n``. CONTROL.DRAIN returns to 0, so the bridge accepts requests again once its ready outputs rise. The agent is not reset, and offers its held AW requests and W beats again.

The mesh stop must clear its credit counts for the port of the bridge whenever ``rst_n`` is asserted. After release the bridge holds no transmit credit and grants its receive credits afresh, starting 16 cycles after release, so credits that the stop kept across the reset would be lost or counted twice.

A reset of ``reg_rst_n`` alone abandons the register access in flight, and the register master must start that access again. A register access during a core reset is held until the core is out of reset.

Register port
-------------

The register port is a four-phase request-acknowledge handshake in ``reg_clk`` (see Mesh bridge interface, section Register port). The register master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and it starts the next access only after ``reg_ack`` has fallen. The block needs no other flow control on this port.

Power
-----

The supply pins are the M7 straps of the block (VDD and VSS), which run north to south. The processor grid above crosses them, and supply is taken at the crossings, at a pitch that the chip team gives. The analysis of the block assumes processor M8 straps of each rail every 20 um, with the VSS straps midway between the VDD straps. That is a little under twice the 10.8 um pitch of the M7 straps of the block, because a supply grid usually coarsens by a small factor from one layer to the next. The static IR drop of the block is measured from those crossings and must stay within the 3% per rail of Mesh bridge specification, section Power. The drop in the processor grid down to the crossings adds to it, so the measured drop of the block is its share of the budget of the chip. The pitch used in the analysis of the block is recorded with its result in the table of runs, and a coarser processor grid needs a new analysis.

Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the west edge. Chains 0 to 14 are on ``clk`` and chain 15 on ``reg_clk``. In shift mode both clocks run at 10 ns with ``scan_en`` high, and in functional mode ``scan_en`` must be low. The chain lengths come from scan insertion and are recorded in the table of runs. The spare flop used by B0 is stitched into one of the existing chains, which is then one flop longer than in A0, so B0 needs its own test patterns.

Hand-off views
--------------

``make views`` writes these views of a final database into a ``views`` folder beside it, so each revision gets its own set:

========= ==================================================== =====================================================================
View      File                                                 Content
========= ==================================================== =====================================================================
GDS       ``mesh_bridge.gds``                                  Layout
LEF       ``mesh_bridge.lef``                                  Outline, pins, supply straps on M7 and obstructions on M1 to M7
Liberty   ``mesh_bridge_slow.lib``, ``mesh_bridge_fast.lib``   Timing abstract at the sign-off corners, SS and FF
Netlist   ``mesh_bridge.v``                                    Verilog netlist after scan insertion and routing, without fill and taps
SPEF      ``mesh_bridge.spef``                                 Parasitics extracted from the routed layout
SDC       ``mesh_bridge.sdc``, ``mesh_bridge_shift.sdc``       Constraints of the ``func`` and ``shift`` modes
Pin order ``mesh_bridge.pins``                                 Edge, layer and position of every pin, in order along each edge
========= ==================================================== =====================================================================

The SDC views are written by the timing tool from the routed design with both corners loaded. Their port delays count from the clock arrival at one register near the mean arrival of each clock (``-reference_pin``), as the flow does, so they apply to the netlist with its SPEF. The reasons for the timing exceptions are given in the constraints of the repository.

The Liberty views are written in one session per corner, from the ``func`` constraints without their driving cells. They hold the delays of the block alone, clock tree included, and leave the OCV derates and clock uncertainty to the top. Note that each clock-to-output arc is the latest arrival at its corner, so hold at the top is slightly optimistic for an output that more than one register can drive. Scan shift has no timing view.

The B0 ECO scripts are delivered with the B0 views.

Every figure that involves an SRAM rests on the typical view of the macros, derated by 10% at both sign-off corners (Mesh bridge specification, section Timing budgets). This covers the setup and hold of every path into or out of a macro, the Liberty arcs of the ports whose paths pass through a macro, and the macros' share of the power and IR-drop figures. These figures are estimates until the memory compiler's slow and fast views are available.

Revisions A0 and B0
-------------------

B0 is a metal-only respin of A0. The two layouts are identical below M1 and share the outline, the pins, the placement and the clock tree, so B0 needs new masks from M1 up only. The LEF view is the same for both.

At the ports and registers B0 differs in two ways:

- A write-data flit (NonCopyBackWrData or CopyBackWrData) leaves only while two or more DAT credits are held, which keeps the last credit for SnpRespData. In B0 the mesh stop must let the bridge hold at least two DAT credits at once, or write data never leaves. In A0 one credit is enough.
- ERROR.REPLAY_FULL (bit 4) is set in each cycle in which the replay queue is full and is cleared by writing 1. In A0 the bit reads 0.

The ID register reads the same in both revisions, so software cannot tell them apart from the block.

Applying B0
-----------

B0 is built from the routed A0 database by scripts, not by a new place and route, so that it can be cut into the A0 masks from M1 up. ``make b0-layout`` runs ``eco/b0.tcl`` on the final A0 database (``build/mesh_bridge/6_final.odb``), which sources one script per change:

- ``eco/b0_credit.tcl`` (change a) moves the input of the one buffer through which write data reads the DAT credit count from the net for one or more credits to the net for two or more, which A0 already computes for its credit logic. Two spare inverters carry that net to the buffer, one beside its driver and one beside the buffer, so that the driver's other load, which leads to the credit count, does not see the long wire.
- ``eco/b0_replay_flag.tcl`` (change b) builds the sticky flag from spare cells placed in A0: one scan flop that holds the flag inverted, and three NOR2, one NAND2, one OAI21 and three inverters for the set, clear, reset and read terms. Two of the inverters carry the inverted flag to the OAI21, which keeps the read-data flop's hold at FF. The reset term comes from the core reset flop that the other ERROR bits use. The flop is a spare on an ungated leaf of ``clk``, to which A0 already routes the clock.

The script then checks, on the database it has just changed, that no cell was added, removed, moved or resized, that only spare pins and the pins that the scripts name changed net, that every clock net has the same pins and wires as in A0, and that each scan chain runs from its input to its output with the flag flop as its only new member; it stops if any of these fails. The nets whose pins changed lose their wires and are routed again by the incremental global and detailed router, and the B0 database then goes through A0's GDS and extraction steps (``flow/outputs.tcl``). The routing change reaches from M1 to M7; the layers below M1 (the cells' diffusion, poly and contacts) are A0's. ``signoff run signoff/mesh_bridge_b0.toml`` checks this again against the A0 database under ``[frozen]`` (ports, pins, pin order, outline, placement, base layers and clock tree), and proves the B0 layout netlist against the B0 RTL.

For the chip the difference is the masks from M1 up, the scan chain with the flag flop, which is one flop longer, and B0's own hand-off views. The LEF view is the same for both revisions.
