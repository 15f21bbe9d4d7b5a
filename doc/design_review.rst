Mesh bridge design review
=========================

The plan was reviewed against the requirements before design work began, and each finding below is a fault that a failing case shows, worked through the plan or through its recomputed budgets. Findings R14 to R18 come from a second review of the plan, R19 and R20 from the rewrite of the tracker sections of the specification against the RTL, and R21 from bench probes written to catch a surviving mutant. Every fix is in Mesh bridge specification or Mesh bridge interface. A cover marked planned has not run yet. Results of the covers that have run are in the table of runs and in the specification, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to line X retires while a read of X is in L0. L0 copied the valid bit before it cleared, L1 parks the read, and the wake has already passed, so the read and all later R beats hang. A retire during L2, and a retire in the set of a read parked on a full set, fail the same way.
     - serious
     - Valid bits are read in L1 with the retire of the same cycle applied, and each stage from L1 to the queue write compares each retire, so the request enters the queue already woken.
     - Tracker pipeline model (``model/tracker_pipeline.m``, ``make model``): passes, and fails with each rule removed. Bench run ``conflict``, a retire in the L0, L1 and L2 cycle of a conflicting request and the model's counterexamples T1 to T3: passes.
   * - R2
     - W1 (ID 3, line X) is parked. X retires, the woken W1 is held off by the bank rule, and a new W2 (ID 3, line X) finds X free and allocates. The two writes reach the mesh in reverse order and memory keeps the older data of W1. A request parked on a full set can also lose the freed way again and again.
     - serious
     - A new request whose line matches a parked entry parks behind it, whatever its lookup finds (the plan said without a lookup, and the RTL takes one but never allocates from it, Mesh bridge specification, section Replay queue). Woken entries go ahead of new requests.
     - The message model and the tracker pipeline model (``make model``) check order: pass. Bench run ``conflict``, same-ID writes behind a parked request with memory and B order checked, and counterexamples T4 to T7: passes.
   * - R3
     - Single-line reads at A and A+64 and writes at B and B+64 (A and B 256-byte aligned) arrive as pairs in bank 0 and then bank 1. One new-request input and the bank rule give 3 cycles a pair, 22.6 GB/s each way against 33.9 GB/s.
     - serious
     - Separate read and write candidates, and up to two lookups a cycle in different banks.
     - Bench run ``workload``, reads and writes in the same bank phase with snoops: 2.0 cycles per line each way.
   * - R4
     - The data flits and Comp of a partial write have arrived and the merge waits for the write buffer. A snoop to X is answered SnpResp in state I as for an unowned line, and the bridge then merges into stale data and writes it back over the data of the new owner.
     - serious
     - The bridge owns the line from the completion and sends CompAck only after the merged line is written into the merger slot.
     - Message model (``model/mesh_messages.m``, ``make model``): passes, and loses data with CompAck before the merge. Bench run ``snoop_window``, a snoop in each cycle of the window with a home model that honours CompAck, memory checked, and counterexample M2: passes.
   * - R5
     - ``rst_n`` asserts while the bridge holds a snoop or owes write data, and the home waits forever. Credits returned in the first cycle after release reach a mesh stop that is still in reset.
     - serious
     - A drain bit and an idle status before a core reset of the bridge alone. A core reset with work outstanding also resets the agent and the mesh stop. Receive credits start 16 cycles after release.
     - Bench run ``core_reset``, idle after a drain and in mid-traffic, an access in the first cycle after release, the credit start: passes.
   * - R6
     - The spares cannot build change (b). A spare flop behind a register-write clock gate misses sets, the SDFH has no reset pin, and a read-data bit that no A0 register drives is removed in the ``reg_clk`` domain, which had no spares.
     - serious
     - Spare flops on ungated leaves, resets through spare gates, a few spare groups with ``reg_clk`` flops, and a flag bit position that A0 registers already drive.
     - Spare check (``scripts/check_spares.tcl``, ``make spares``) on the final database of run r11: every spare flop on an ungated leaf of ``clk`` (402) or ``reg_clk`` (10), every spare input on a tie cell, every cell within 19.7 um of each spare kind. Both the spare check and the floorplan rules hold the spare area to at least 2.0% of the other cells on the final database; on the final database of run r22 the spare check reads 2.39% (425 um2 in 286 groups) and the floorplan rules 2.36%, with every cell within 16.8 um of each spare kind. Each check fails on a copy whose spare area lies between 1.8% and 2.0% (``make spares-case``, ``make floorplan-case``). The B0 layout that run r22 built from that database uses the spares for both changes, and ``make b0-cones`` proves the flag's next state, the credit buffer's input and the read path of ERROR bit 4 against the B0 RTL.
   * - R7
     - A clock trunk fed from the west end spreads port registers between x = 30 and 350 um by about 110 ps. The west end arrives about 73 ps early against the 47 ps allowed.
     - serious
     - An unloaded feed to the middle of the strip and a balanced spine both ways.
     - Clock report (``scripts/clock_report.tcl``) of the final database of run r11, with its extracted wires: port registers at most 38.5 ps from the mean at SS and 29.2 ps at FF, after delay stages ahead of the early leaves. Run r07 had 107 ps at SS, with the late registers behind clock gates.
   * - R8
     - The core raises its acknowledge, ``rst_n`` asserts, and ``reg_port`` still passes the acknowledge with reset data.
     - minor
     - ``reg_port`` holds requests unacknowledged while its synchronized copy of the core reset is asserted.
     - Bench run ``reg_reset``, ``rst_n`` in each phase of a register handshake: passes.
   * - R9
     - An SRAM clock offset of 60 ps set at SS is about 35 ps at FF, against 55 ps of SRAM hold at all corners.
     - minor
     - The offset is set for FF (55 ps, about 90 ps at SS), the setup loss is budgeted on SRAM inputs and the remaining hold buffers are counted in the cell area.
     - Clock report (``scripts/clock_report.tcl``) of the final database of run r11: SRAM clocks 42.8 to 68.1 ps ahead of the register mean at FF and 64.4 to 118.0 ps at SS, no hold buffer at SRAM inputs, 8,550 hold buffers in all.
   * - R10
     - 18,500 um2 in a core of 405 x 101 um is already 45.2% before scan, clock tree and repair add their cells.
     - minor
     - The core is sized for 20% growth, about 417 x 104 um.
     - Utilization of the placed database, 46% in a core derived from the measured area (run r04). On the outline fixed at RTL freeze: 42.9% placed (``scripts/check_floorplan.tcl``, run r12) and 46.1% on the final database (``make utilization``, run r11).
   * - R11
     - Bands of 30, 170 and 150 um fill 350 um of a 405 um core.
     - minor
     - The data band, which carries most AXI pins, takes the rest of the width.
     - Floorplan picture in ``runs/`` (run r04): the data band takes the rest of the width.
   * - R12
     - The port budgets inside the block left out port-register skew and flop timing.
     - minor
     - The inner budgets now count both, with OCV (Mesh bridge specification, section Timing budgets).
     - Port paths at SS in the sign-off run on the extracted, unclean route of run r11 (``timing/func/SS/sta.tsv``): input to register -18.8 ps at worst (``axi_arvalid`` to the AR skid register), 33 of 2,374 input paths short; register to output +254.6 ps at worst, none of 928 short. Placed timing of the port paths was not reported on its own.
   * - R13
     - A spare grid of 35 um pitch reaches 24.7 um, which leaves 0.3 um against the 25 um limit.
     - minor
     - A 30 um pitch, which reaches 21 um.
     - Spare-distance check of ``scripts/check_floorplan.tcl``: farthest cell 17.5 um from a spare group on the placed database (run r12, 30 um grid pitch at most, 21.8 um used) and 18.5 um on the routed one (run r11); ``make spares`` gives 17.8 to 19.7 um for each spare kind on the routed database of run r11.
   * - R14
     - Write A to line X finds X busy and is between L1 and its write into the replay queue when the older write retires. A younger same-ID write B to X reaches L0, misses A among the parked entries, finds X free and issues before A replays, so memory ends with A's data.
     - serious
     - Each new candidate is compared with the requests of its line from L1 to the queue write, as well as with the parked entries, and parks behind a match (rule T6 of the tracker model). This was already in the design.
     - Tracker pipeline model (T6). Bench run ``review``, case 1: B 0 to 6 cycles behind A against the retire of the older write at 19 offsets, and an A that replays and parks again, memory and B order checked: passes.
   * - R15
     - After a clean drain a core reset clears the credit counts of the bridge while the mesh stop keeps its own. The stop then sends no more flits, or overruns the receive buffers when the bridge grants them again.
     - serious
     - Every core reset, drained or not, clears the mesh stop's credit counts for the port of the bridge (Mesh bridge interface, section Resets). The bridge holds no transmit credit after release and grants its receive room from 16 cycles after release. This was already in the specification.
     - Bench run ``review``, case 2: three reset lengths and grant delays, credits checked cycle by cycle, with credit conservation checked in the home model: passes.
   * - R16
     - A parked partial write waits for a merger slot that reads behind a parked read of its line have filled, and the read waits for the partial write.
     - serious
     - Partial writes have merger slots of their own, and every read and partial write takes its slot in the splitter before its first lookup and keeps it until its last R beat has been read out of the slot, or its WriteBackFull data has left. This was already in the design; the specification now states the rule.
     - Bench run ``review``, case 3: the 96 read slots filled behind a parked read of the line of a parked partial write: completes, merged data and R order checked.
   * - R17
     - A read stream whose lines all fall in one bank takes every lookup of that bank, so a write to the bank waits for ever.
     - serious
     - A write that lost its bank to a read wins the next time both compete, so the two alternate. This was already in the design. Snoops go first, and back-to-back snoops to one bank held back a new request of that bank for as long as they lasted. A new read or write that has waited 16 cycles now takes its bank ahead of snoops and replays, so a new read is granted within 17 cycles and a new write within 19 while the queues have room (Mesh bridge specification, section Age limit, run r09). Replays have no such limit, and back-to-back snoops to the bank of the oldest woken entry still hold every replay back. That case is open.
     - Bench run ``review``, case 4: a write against a read stream in one bank at home latencies of 2 and 200 cycles and a read against a write stream pass. A new read against back-to-back snoops to its bank waited 565 cycles on the RTL of run r08. With the age limit its request reaches the port 21 cycles after the AR handshake (a new write 25 cycles after AW), against the bench's own limit of 64 and the 22 that Mesh bridge interface, section Performance, gives for a read. Tracker pipeline model (``make model``): the wait limit holds in ``tracker``, and ``tracker_no_age_limit`` fails (T8). Case 7 measures the port bounds of the age limit against a snoop stream to the read's bank, with the read's handshake at four offsets against the stream: 22 of 22 cycles without a woken replay and 24 of 24 with one in the same bank, the replay itself within 17 cycles of its pass without snoops. It fails on the RTL before the replay age limit and on a copy whose age threshold is raised by two.
   * - R18
     - A core reset clears the read data of an access that the core has already acknowledged, and the register port, which sees the reset two ``reg_clk`` edges later, returns zeros with a good acknowledge. A register-port reset can change the address and data that the core is sampling.
     - serious
     - The address, write data, write flag and read data words of the crossing have no reset and change only when a request is taken or answered. This was already in the design.
     - Bench run ``review``, case 5: a core reset at 1 ns steps across reads of SNOOP_COUNT and ID, and a register-port reset at 1 ns steps across writes, with every writable register read back: passes.
   * - R19
     - A read to line X is parked and X retires, so the read becomes the oldest woken entry and the only replay candidate. Snoops to the bank of X arrive every second cycle, each taking the bank in the cycle after it was busy. The replay is never granted, every later entry waits behind it, and once the queue is full every new request stops in every bank. The stall lasts as long as the snoop stream.
     - minor
     - Changed after the RTL freeze: the replay candidate ages like a new request. After 16 cycles offered and not granted it takes the aged flag for its bank, no snoop is granted to that bank, and the queue holds its candidate until the replay is granted. A replay that ages in the same cycle as a new request takes the flag. The specification gives the bounds (section Age limit): a replay candidate is granted at most 17 cycles after it is first offered, a new read 19 and a new write 22.
     - Bench run ``review``, case 6: a parked read is woken while snoops take its bank every second cycle for about 1,400 cycles, beside reads and writes to the other banks. It is replayed 27 cycles after the retire against 11 without snoops; on the frozen RTL it waited 1,365 cycles and the case fails. Tracker pipeline model: the replay candidate is granted within the age limit plus one cycle, and a copy without the replay age limit fails (``make model``).
   * - R20
     - A set is full and write E parks on it. One way retires and wakes E. A new read F to the same set is blocked in L1 by the set-wait rule and parks on the set, although a way is free, and waits for a later retire in the set.
     - minor
     - None. F is delayed, never lost or reordered against its line, and the rule keeps the freed way for E, which is older. The specification now states the rule (section Replay queue).
     - No bench case and not in the tracker pipeline model, which lacks the rule.
   * - R21
     - Full-duplex streams fall short of one line every two cycles in patterns other than the workload's: with a SnpShared every 8, 16 or 24 cycles and the write stream one or three lines off the read stream's bank phase, writes take 2.085 to 2.192 cycles a line; with every read issued twice in bursts of one or two lines, 4.0 cycles a line; with every write burst issued twice, reads fall to 4.0 at one phase.
     - minor
     - Changed after the RTL freeze a second time (``runs/r20_rtl_r21.rst``). The issue queue has six entries instead of four, since its room counts the lookups that will park. A write that waits while a read is granted takes the turn, even when its own bank was still busy, so reads no longer run ahead into the merger's read slots at the writes' cost. While the issue queue has room for two, a stream whose new requests parked in the last 16 cycles gives the turn to the other. The specification gives the turn's rules (section Arbitration) and the conditions under which one line every two cycles holds, with the arithmetic of the DAT channel that write data and snoop data share (section Throughput).
     - Bench run ``throughput``: the twelve probes (snoops every 8, 16 and 24 cycles at write offsets of one and three lines, reads issued twice in bursts of one and two lines, write bursts issued twice at four phases) all pass on the RTL of this change, A0 and B0, in both windows; on the RTL of fa446a4 all twelve failed. The ``conflict`` run's full duplex with rereads passes on both. Tracker pipeline model: the read or the write may be favoured in any cycle.