Mesh bridge specification
=========================

The mesh bridge joins one AXI4 agent to one stop of the processor's coherent mesh. The processor carries twelve bridges, one for each I/O or accelerator agent, and all twelve are instances of one hard block, ``mesh_bridge``. The block is built flat in ASAP7 for a 1.06 GHz core clock, with about 50,000 standard cells and 21 SRAM macros.

The bridge takes AXI4 bursts with 512-bit data and cuts them into 64-byte line requests. It keeps two requests to one line apart, sends the requests into the mesh as a coherent agent and packs write lines into 256-bit data flits. Returning data flits, responses and the bytes of partial writes are joined into one completion per line. One 256-bit flit a cycle carries one line every two cycles in each direction, which is 34 GB/s at 1.06 GHz.

What is seen at the ports and registers, with the message encodings and the outcome of requests that meet on one line, is defined in Mesh bridge interface. This specification gives the design behind it.

================= ===================================================================
Item              Name
================= ===================================================================
Level             ``mesh_bridge``, flat
Metal-only respin ``mesh_bridge_b0``, a second sign-off configuration of the same level
Modes             ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` high
Sizing parameter  ``REPLAY_DEPTH``
================= ===================================================================

Units and data flow
-------------------

Each unit is a module in a separate file. SRAMs, clock gates, synchronizers and reset synchronizers are reached only through the wrappers ``sram_1p_64x256``, ``sram_2p_128x64``, ``clock_gate``, ``sync_cell`` and ``reset_sync``. The two nets that the B0 changes rewire each pass through ``eco_buffer``, a kit buffer that synthesis and repair keep.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Macros
   * - ``axi_port``
     - Skid buffers for AW, W and AR. Queues that return B and R in acceptance order.
     - none
   * - ``burst_splitter``
     - Turns INCR, WRAP and FIXED bursts and narrow beats into line requests with a 64-bit byte mask. Counts the lines of each write burst for its B response.
     - none
   * - ``hazard_tracker``
     - Four banks of 64 sets with four ways. Allocates and retires lines and looks up snoops, with up to two lookups a cycle in different banks.
     - 4 ``fakeram7_64x256``
   * - ``replay_queue``
     - Up to ``REPLAY_DEPTH`` requests parked on a busy line, a full set, an older parked request to the same line, or a set on which an older entry waits. Entries are woken by retires and replayed oldest first.
     - none
   * - ``write_buffer``
     - 128 line slots, allocated as a ring in AW order so that B responses leave in that order. Line data is spread over eight macros of 64 bits and the byte masks are in the ninth.
     - 9 ``fakeregfile_128x64``
   * - ``flit_packer``
     - Sends REQ, RSP and DAT flits against credits, cuts each line into two DAT flits and arbitrates DAT between write data and snoop data.
     - none
   * - ``response_merger``
     - 128 line slots. Joins the two data flits, the separate response and the partial-write bytes into one completion.
     - 8 ``fakeregfile_128x64``
   * - ``mesh_receive``
     - Receive buffers for SNP, RSP and DAT and their credit return.
     - none
   * - ``reg_port``, ``reg_file``
     - Request-acknowledge port in ``reg_clk``, the handshake crossing, and the registers in ``clk``.
     - none

The data moves through the units as follows:

- Read line. The AR request passes the splitter and the tracker, and the packer sends ReadOnce. The two data flits are written into a merger slot, and the R queue reads the whole line from that slot for each beat of the burst in the line.
- Full-line write. W beats are written into a write-buffer slot with their byte mask, and the line request passes the tracker. The packer sends WriteUniqueFull and, after the home's CompDBIDResp, reads the slot out as two data flits.
- Partial write. The write bytes wait in their write-buffer slot while ReadUnique fetches the line into a merger slot. The bytes are then merged into that slot by mask, and the packer later reads the merged line out for WriteBackFull.
- Snoop. A snoop takes a tracker lookup and is answered by the packer, from the merger slot where the line is owned.

The agent bus is as wide as a line, so AXI byte lane n is byte n of the line and no byte rotator is needed anywhere. Byte steering is limited to the write mask into the SRAMs and the merge of partial-write bytes in the merger.

The write buffer and the merger have 128 slots each. Merger slots 0 to 95 serve reads as a ring in AR order, and slots 96 to 127 serve partial writes, whose WriteBackFull address is kept in flops beside the slot. At one line every two cycles, 96 reads in flight cover a mesh round trip of up to 192 cycles (about 180 ns) before reads slow down, and at most 32 partial writes can be outstanding.

Addressing
----------

Byte addresses are 52 bits and the line address is bits 51:6, as carried in the flits. The tracker splits the line address into three fields:

======= ====== ==================================================================
Field   Bits   Use
======= ====== ==================================================================
Bank    7:6    One of the four tracker banks. Four consecutive lines fall in four different banks.
Set     13:8   One of the 64 sets of a bank.
Tag     51:14  38 bits, stored in the tracker entry.
======= ====== ==================================================================

A tracker entry is 64 bits, so the four ways of a set fill one 256-bit SRAM word. The entry holds the tag (38 bits), the transaction ID (8 bits) and the request kind (read, full-line write or partial write), and 16 bits are spare. The valid bits of the 1,024 entries are kept in flops, so that a retire clears its entry without an SRAM cycle. The two sets of slots allow at most 256 lines in flight, a quarter of the tracker entries, so a set fills up only when addresses collide in bits 13:6.

Reads and partial writes take a merger slot and full-line writes a write-buffer slot. A partial write also keeps its write-buffer slot, which holds its bytes and mask, until the merge. The splitter takes the slot before the request's first lookup, and the request holds it until its last R beat has been read out of the slot, or its WriteBackFull data has left, so a parked request always holds the slot that it needs to issue. Partial writes draw on their own 32 slots, so reads that fill the 96 read slots behind a parked read cannot keep a parked partial write of the same line from issuing. The transaction ID is the slot number (see Mesh bridge interface, section Transaction IDs), so a returning flit addresses its slot directly. Retires name the transaction ID, and the tracker keeps a 256-entry map from transaction ID to bank, set and way for them.

Tracker pipeline
----------------

The tracker lookup is the centre of the block and runs in three stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - The arbiter grants up to two lookups in two different banks that are not busy. Each free bank that a candidate wants reads its SRAM word, and the lines of the new read and the new write are compared with the replay queue.
   * - L1
     - The SRAM word arrives together with the valid bits of its set. Four tag compares, hit select and a free-way pick follow, and the outcome is registered. A request lookup in a set with a free way writes the set back at the end of L1.
   * - L2
     - A request that allocated is sent to the packer or joins the issue queue. A request that did not is written into the replay queue at the end of L2. The outcome of a snoop goes to the packer.

Each bank has a copy of the L1 logic, placed beside its pins. A bank is busy in the cycle after it is granted, because its SRAM is read at the end of L0 and written at the end of L1, so the arbiter never grants a bank in two consecutive cycles. The next lookup to the same set follows two cycles later at the earliest and reads the SRAM word as written, without a bypass. The write-back puts the new entry into every free way of the set, so that the write enable and data do not wait for the tag compare, but only the way that an allocation picks is marked valid. A line has at most one valid way.

The issue queue holds six requests that have allocated. One request leaves for the packer in each cycle, the oldest first, and a request in L2 goes straight to the packer when the queue is empty. Its room counts every lookup from L1 on, including lookups that will park, so with four entries a stream that repeats its lines left REQ idle while its parks held the room (finding R21); six entries keep REQ busy beside such a stream.

Without contention and with a REQ credit held, a single-line read takes five cycles from its AR handshake to the request flit on the port:

- edge 0, AR register
- edge 1, splitter
- edge 2, L0
- edge 3, L1
- edge 4, L2 and flit register
- edge 5, flit on the port

The sixth cycle that the requirements allow is kept free for a wire stage.

Arbitration
~~~~~~~~~~~

Four candidates reach the arbiter in each cycle: the snoop at the head of the snoop buffer, the replay candidate of the replay queue, a new read and a new write from the splitter. Each wants the bank that its line address bits 7:6 name. Without an aged request (see Age limit below) they are granted as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Candidate
     - Granted when
   * - Snoop
     - Its bank is not busy. A snoop does not wait for room in either queue or for ``issue_hold``.
   * - Replay
     - Its bank is not busy, no snoop wants that bank, it does not yield that bank to the new read or the new write (below), ``issue_hold`` is low and the issue queue has room.
   * - New read or write
     - Its bank is not busy, neither the snoop nor the replay candidate claims that bank, ``issue_hold`` is low, the issue queue and the replay queue have room, its stream is within its share of the replay queue, and no snoop and replay are both granted. The issue queue needs room for two when a replay is granted. Which of the two goes first is set by the turn below. Both are granted in one cycle only when they want different banks, no snoop or replay is granted, and each queue has room for two.

A new request thus never takes a bank that the snoop or the replay candidate claims, even in a cycle in which that candidate is not granted, and no cycle grants more than two lookups.

Once a replay has been granted the bank that the new read wanted, the replay candidate yields the new read's bank, and does not claim it, until the read is granted in a cycle in which the replay candidate wants its bank. The new write has a yield of its own. Above a ``REPLAY_DEPTH`` of 8 it starts and ends as the read's does, with the write in place of the read. At a depth of 8 it starts once the replay candidate's claim has kept the new write from its bank, and ends at the write's next grant. An aged replay never yields. Without the yields, the replays and parks of a stream that repeats its lines can run one bank ahead of the other stream and take its bank every few lookups (reads at 2.12 cycles a line beside writes that cycle over three bursts; writes at 2.12 to 2.5 beside reads that cycle over five or six). At a depth of 8, where each stream's share is six entries, a write's yield held as long as the read's took a read stream that reads each line twice below one line every two cycles (619 of 640 lines beside distinct writes), and the shorter yield at greater depths left distinct writes at 2.25 to 2.5 cycles a line beside reads that cycle over five or six bursts.

The turn between the new read and the new write is a registered flag, the write's turn, updated at each edge by the first of these rules that applies:

1. A new request that ages (see Age limit) takes the turn.
2. While the issue queue has room for two, a stream whose new requests parked in the last 16 cycles gives the turn to the other stream, if that one's did not park. The lookups, not REQ, then bound the streams, and a stream whose lines repeat spends a lookup on each park without a request.
3. A granted write gives the turn to the read.
4. A write that is not granted while it could have been, or while a read is granted, takes the turn. The second case covers a write whose bank is still busy with the read of the cycle before, which otherwise loses its turn to the next read again.

Rules 3 and 4 share REQ between a read stream and a write stream when REQ is full: after each read granted while a write waits, the write is favoured, so a read goes ahead of a waiting write only in a cycle in which the write cannot be granted, and reads no longer run ahead into the merger's read slots at the cost of writes (finding R21). Each bank takes its fields from the favoured request when both want it.

Room is counted a cycle ahead, from flops. Every request from L1 up to the issue queue counts against its six entries, less the request that leaves in the next cycle. The replay queue counts its entries in use, the requests in L2 that park, every new request in L1 and the new requests granted in the same cycle against its ``REPLAY_DEPTH`` entries, less an entry that a replay frees by issuing from L2. A new request is therefore granted only while the queue can still take it together with every new request ahead of it that may park. Waiting only while the queue is full lets it overflow (counterexample T7 of the tracker model). Snoops and replays go on, and retires do not depend on the queue, so a full queue drains as lines retire.

While the splitter has offered a request of the other stream in the last 16 cycles, a stream may hold at most ``REPLAY_DEPTH`` - 2 entries, counted in the same way, so that the two lookups that the other stream can have in L0 and L1 always find room. A request beyond its share is not offered to its bank and does not age. A stream alone may fill the queue. Without the shares, a stream whose lines repeat fills the queue at any depth once it parks faster than its lines retire, and then holds back a stream of distinct lines as well.

Reads and writes reach the arbiter as separate candidates. A read stream and a write stream in the same bank phase settle one line apart and each keep one lookup every two cycles. Full duplex needs one lookup a cycle against the two that the banks offer, and the second lookup leaves room for snoops and replays. A stream whose lines all fall in one bank gets one lookup every two cycles, which still carries that one stream at full rate. A read stream and a write stream in one bank alternate, so each keeps one lookup every four cycles. The section Throughput below gives the conditions under which full duplex keeps one line every two cycles.

Age limit
~~~~~~~~~

Snoops go ahead of new requests and replays, and only their credits bound them. The four snoop buffers are credited back as each snoop is answered, so with a credit round trip of eight cycles or less the home can send a snoop to one bank in every cycle in which that bank is free. A new request of that bank would then wait as long as the stream lasts (finding R17), and so would the replay candidate, every queue entry behind it and, once the queue is full, every new request in every bank (finding R19). The arbiter therefore ages three candidates, the new read, the new write and the replay candidate:

- Each counts the cycles in which it is offered and not granted. The count saturates at 16. It clears when the request is granted, and for the replay queue also in a cycle in which no candidate is offered.
- A candidate that is not granted in a cycle in which its count is 15 or more has aged. One registered flag marks one aged request and its bank for the next cycle. When the replay candidate ages in the same cycle as a new request, the replay takes the flag, because a parked request is older than any request at the inputs and replays are what drains a full queue. When the read and the write age together, the read takes it.
- A new request takes the flag only if ``issue_hold`` is low and both queues have room in that cycle. The replay takes it if ``issue_hold`` is low and the issue queue has room, since a replay needs no new queue entry.
- While the flag is set, no snoop is granted to its bank. The aged request is granted if its bank is not busy and the queues still have room. Otherwise it ages again and the flag is renewed under the same condition.
- While a new request holds the flag, no replay is granted to any bank and the other new request waits, and the aged request becomes the favoured one of the read and the write.
- While the replay holds the flag, new requests go on in the other banks, and the replay queue offers the same entry again, so that an entry woken meanwhile cannot take the turn.

A candidate that has been granted needs 16 more cycles before it can age again, since a granted replay leaves a cycle without a candidate and a granted new request is followed by a new one. While the queues have room it therefore never takes the flag a second time while another candidate waits for it.

While ``issue_hold`` stays low and both queues have room for the request's stream, the replay candidate is granted at most 17 cycles after the replay queue starts to offer it, a new read at most 19 cycles after the splitter first offers it, and a new write at most 22 cycles. The replay ages in its 16th cycle. In the 17th its bank can still be busy with a lookup granted in the 16th, but the flag keeps every other lookup off the bank, so it is granted in the 18th at the latest. A new request that ages in the same cycle, or holds the flag then, gives way to it. A read's own flag also lasts up to two cycles, and the read can lose the flag to an aged replay once, which costs it two more, so it is granted in its 20th cycle at the latest. A write can lose the flag to the replay and then to the read, and its bank can be busy each time it takes the flag. With the write offered in cycle 0 in bank 0, the replay candidate in cycle 1 and the read in cycle 2, both in bank 1, and snoops that take bank 0 in odd cycles and bank 1 in even cycles up to cycle 17:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Arbiter
   * - 15
     - The write ages, and a snoop takes bank 0.
   * - 16
     - Flag on the write. Bank 0 is busy, so the write waits, and no snoop is granted to bank 0. A snoop takes bank 1. The replay ages and takes the flag.
   * - 17
     - Flag on the replay. Bank 1 is busy, so the replay waits, and no snoop is granted to bank 1. A snoop takes bank 0. The replay ages again ahead of the read, which ages too.
   * - 18
     - Flag on the replay. The replay is granted, and the read takes the flag. No snoop arrives in cycles 18 and 19.
   * - 19
     - Flag on the read. Bank 1 is busy with the replay, so the read ages again.
   * - 20
     - Flag on the read. The read is granted, a snoop takes bank 0, and the write takes the flag.
   * - 21
     - Flag on the write. Bank 0 is busy with the snoop.
   * - 22
     - Flag on the write. The write is granted.

Without a woken replay the bounds are 17 cycles for a read and 20 for a write, from the same sequence without the two cycles of the replay. The bounds that follow at the ports are given in Mesh bridge interface, section Performance.

A snoop loses one lookup of its bank to each aged request, and one more each time room runs out between the cycle that ages the request and its lookup. While the queues have room, a snoop at the head of the snoop buffer is granted within 7 cycles.

Replay queue
~~~~~~~~~~~~

A request parks when its line has a valid entry (a busy line), when its set has no free way (a full set), or, for a new request, when the queue holds an entry of its line or an entry waiting for a free way in its set. The first four of these rules keep the queue from losing or reordering a request, and the fifth keeps new requests from taking freed ways ahead of it:

1. L1 uses the valid bits as they stand in L1, with the retires of that cycle applied. In L0 each bank takes the set of the candidate that would win it, chosen from the targets and the age flag alone: a snoop unless an aged request holds the bank, then the replay candidate unless a new request is aged or the replay yields the bank to the new read or the new write, then the favoured new request. To keep the late set address short, the bank registers the valid bits of the eight sets that set bits 5:3 name, taken from the next state of the valid flops, which has the retires of the L0 cycle and the allocation of the bank's previous L1 applied. L1 picks the set with bits 2:0 and clears the ways that retire in the L1 cycle, which were matched against the same candidate's set in L0. An allocation sets its valid bit at the end of the cycle after L1, where the next lookup of the bank reads it from the next state. The age flag grants only a bank that is not busy, so the previous lookup of a bank is always at least two cycles before its L0, whichever request the flag lets in.
2. A retire in the L0 or L1 cycle of a lookup is seen through the valid bits, so the request finds the line free. A request that parks compares the retires of its L2 cycle as it is written into the queue, and a replay that parks again does the same in its own entry. It enters woken when a retire names its set and the way that it hit or, when it parks on its set, any way of the set. From then on each entry compares every retire in the same way.
3. In L0 the line of the new read and of the new write is compared with every queue entry as it will stand in L1, including an entry written at the end of that L0 cycle, and the match is applied in L1. A new request that matches the youngest entry of its line takes its bank like any other lookup, and the set is read and written back, but in L1 it is kept from allocating whatever the compare finds. It is written into the queue at the end of L2 behind that entry, so requests to one line leave in arrival order. Two requests of one line share a bank, so an older request that parks is in L2 no later than the L0 cycle of the younger one, and the L0 compare sees its write (counterexample T6).
4. An entry that parked behind another is not woken by retires. When the entry ahead issues, it takes over the way that entry allocated and waits for that way to retire, so it never replays while an older entry of its line is still in the queue (T5).
5. A new request whose set has an entry waiting for a free way is kept from allocating in the same way, even when a way is free, and parks on its set, or on the way that it hit. Requests already waiting on a full set thus take the freed ways ahead of new requests.

The replay candidate is the oldest woken entry that is not in flight, picked a cycle ahead. An aged candidate is offered again until it is granted, so an older entry that wakes meanwhile waits behind it. Both are of different lines, because an entry behind another of its line is never woken (rule 4), so this changes no order within a line. An entry taken for a replay keeps its place from L0 to L2. It is freed when it issues, or it parks again in its own entry. No candidate is offered in the cycle after a take, so replays start at most every other cycle.

A retire takes effect two cycles after the unit that completes the request signals it. The packer and the merger signal each retire a cycle ahead of that event, from the pipeline registers behind it, and the tracker registers it beside the map from transaction ID to bank, set and way, in one copy for each quarter of the map. Each quarter decodes its own index, and the map is read in the cycle of the event. The retire delay and the replay spacing only delay a request and change no outcome.

Mesh operations
---------------

The bridge uses four requests, whose opcodes and message sequences are given in Mesh bridge interface, sections Opcodes and states and Flows:

- ReadOnce for each read line.
- WriteUniqueFull for a full-line write. Its data leaves as two NonCopyBackWrData flits once CompDBIDResp has given the DBID.
- ReadUnique, a merge and WriteBackFull for a partial write. ReadUnique completes with two data flits and a separate Comp, in any order. The write bytes are merged into the merger slot, and CompAck is sent once the merged line is written there. WriteBackFull follows with the same transaction ID, and its CopyBackWrData flits are read from the merger slot.

The bridge owns a partially written line from the ReadUnique completion until its entry retires or it has answered a snoop with SnpRespData. Sending CompAck only after the merge keeps the home from snooping the line before the merged data exists. A snoop that hits an owned line is answered with SnpRespData from the merger slot. The line is then marked snooped, and the CopyBackWrData that follows carries state I. Any other snoop, a later snoop of a snooped line included, is answered at once with SnpResp in state I.

The merges of several partial writes overlap, and their CompAcks leave in merge order, while WriteBackFulls may leave in another order. SnpResp and CompAck share RSP. A waiting SnpResp goes first, but once a SnpResp has left while a CompAck waits, that CompAck takes the next RSP credit. At most four merged lines wait for CompAck, so the CompAck of a line leaves with the eighth RSP flit after its merge at the latest.

Snoops do not park in the replay queue, because the home may be waiting for their response before it completes a request of the bridge to the same line. For that reason a snoop goes ahead of every other lookup in L0, except a request at its age limit, and is answered from L2.

AXI ordering
------------

R beats leave in AR acceptance order and B responses in AW acceptance order, whatever their IDs (see Mesh bridge interface, section AXI4 behaviour). This is stricter than AXI4 needs, and it lets ``axi_port`` keep one R queue and one B queue instead of a table per ID. The splitter counts the lines of each write burst, and a B response waits at the head of its queue until every line of its burst is done. A line is done for B at CompDBIDResp for a full-line write and at CompAck for a partial write. The R queue frees a merger slot once the last beat has been read out of it.

While CONTROL.DRAIN is set, AW and AR are refused and accepted bursts run to their end. ``axi_port`` takes a W beat only for a burst that the splitter has taken, counting the beats still owed, so no beat of a refused burst is ever held. STATUS.IDLE is the AND of the empty flags of the units, so it rises only when no burst, W beat, owed beat, request, entry, slot, snoop or response is left in the block.

Credits
-------

Transmit credits for REQ, RSP and DAT are kept in 4-bit counters, which is why the bridge holds at most 15 on a channel (see Mesh bridge interface, section Credits). The receive buffers hold 4 snoop, 8 response and 8 data flits. At one flit a cycle, eight entries keep a channel at full rate while the loop from a freed entry, through the returned credit and the mesh stop, to the flit that refills it takes at most eight cycles. Snoops do not need the full rate, so four entries are enough.

After a core reset, ``mesh_receive`` grants its receive credits one per cycle on each channel, starting 16 cycles after the release (see Resets below).

The DAT credit check for write data is written as a separate small term in the packer, so that change (a) of B0 is a rewiring of one net (see B0 changes below).

Throughput
----------

One line every two cycles in each direction is the rate of the data channels, and the other shared resources are sized to keep up with it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Resource
     - Capacity
     - Use at one line every two cycles each way
   * - DAT transmit
     - One 256-bit flit a cycle
     - Write data takes two flits a line, which fills the channel. SnpRespData takes two flits of the same channel and goes first at a line boundary.
   * - DAT receive
     - One flit a cycle
     - Read data takes two flits a line, which fills the channel.
   * - REQ
     - One flit a cycle
     - A read or a full-line write takes one request, so full duplex fills the channel. A partial write takes two, ReadUnique and WriteBackFull.
   * - Tracker lookups
     - Two a cycle in different banks, each bank every other cycle
     - Full duplex takes one a cycle. A snoop takes one, and a cycle that grants a snoop or a replay grants at most one new request.

The rate holds in both directions at once for reads and full-line writes of distinct lines, with the read and write streams in the same bank phase, snoops answered with SnpResp, and a mesh stop that returns credits within the loops given under Credits. The workload run measures this case. Outside it the limits are as follows:

- Snoop data. The write stream gets the DAT cycles that SnpRespData leaves. With one SnpRespData every N cycles that is N - 2 of every N flit cycles, or 2N / (N - 2) cycles a line, which is 2.67 at N = 8, 2.29 at N = 16 and 2.18 at N = 24. SnpResp travels on RSP and takes no DAT cycle.
- Partial writes. A partial write takes two requests and, like a read, brings two data flits in. A stream of partial writes beside a read stream at the same rate therefore needs three requests and four incoming data flits for each pair of lines, so both run at four cycles a line, the rate of the DAT receive channel. Beside a read stream that the agent does not pace, the two streams keep that channel full and share it about as their merger slots do (96 to 32), reads at about 2.6 cycles a line and partial writes at about 8.5. A stream of partial writes alone runs at two cycles a line while its 32 slots cover the home's round trips.
- Repeated lines. A request to a line whose earlier request is still outstanding parks until that request retires, a home round trip later, and then takes a second lookup as a replay. Streams that repeat their lines stall by design and are not covered by the rate. How far they fall depends on the home latency and on ``REPLAY_DEPTH``. A stream of distinct lines beside them keeps one line every two cycles: the issue queue's six entries keep REQ busy while parks hold room, the shares of the replay queue keep room for it at every depth, and while the lookups bound the streams, the stream that parks gives the turn to the other (section Arbitration).
- Bank phase. REQ has no spare cycle at full duplex, so a cycle in which the tracker sends no request is lost for good. Reads can run ahead of their data by up to the 96 read slots of the merger, and while they do, the read and the write both wait at the arbiter and only one of them is granted in a cycle. A write whose bank is still busy with the read of the cycle before takes the turn all the same (section Arbitration, rule 4), so the read is granted again only while the write cannot be, and a snoop that moves the streams one or three lines off each other's phase costs neither stream its rate in the bench's probes. Before that rule, reads took about five of every eight requests in that phase until the read slots were full, and writes fell to 2.085 to 2.192 cycles a line over 1,280 cycles (finding R21).

Resets
------

Each reset acts on its domain only. Both resets are asserted asynchronously and released through ``reset_sync``, two flops on the clock of the domain. While the logic behind a port is in reset, the port accepts nothing. The AXI ready outputs stay low, no credits are returned and ``reg_ack`` stays low. The outcome at the ports, cycle by cycle, is defined in Mesh bridge interface, section Resets.

- Core reset. ``rst_n`` drops all outstanding work and returns the registers of the ``clk`` domain to their reset values. The home is elsewhere on the mesh and may be waiting for a snoop response or for write data, so a core reset with work outstanding must also reset the agent and the mesh stop. To reset the bridge alone, software first sets CONTROL.DRAIN and waits for STATUS.DRAINED. A counter started by the release holds the receive credits back for 16 cycles, so a mesh stop that leaves reset a cycle or two later through its own synchronizer loses no credit.
- Register-port reset. ``reg_rst_n`` abandons the request in flight. The request into the core falls with it, so the core side of the four-phase handshake returns to idle, and the core registers keep their values. A write that had already crossed may take effect.
- Core reset during a register access. ``reg_port`` keeps a copy of the core reset synchronized into ``reg_clk`` through a two-flop synchronizer, so it asserts within two ``reg_clk`` edges of ``rst_n``. An access that the core finished just before the reset can still be acknowledged in that window, with its own data and never with reset data, because the response flops have no reset. From then on the request is held unacknowledged. For this reason ``rst_n`` must stay low for at least two ``reg_clk`` periods (10 ns). When the core leaves reset it finds the request still pending, performs it on the reset registers and acknowledges it.

B0 changes
----------

Two changes belong to the B0 stepping. A0 ships without them and both revisions are delivered. Each change is a script on the routed A0 database that rewires spare cells only. No cell is added, moved or resized, no layer below M1 changes, the clock tree is untouched, and a spare flop that is used is stitched into an existing scan chain. The B0 RTL is a patch in ``eco/`` that make applies to a copy of the A0 RTL, and ``mesh_bridge_b0`` is signed off with the same limits as A0.

Change (a), two credits for write data. Two-socket validation showed write data starving snoop responses. In B0 the packer sends a write-data flit only while two or more DAT credits are held, which keeps the last credit for SnpRespData. A0 prepares for it as follows:

- The net for two or more credits (any of bits 3:1 of the DAT credit count) and the net for one or more credits (that net ORed with bit 0) are both kept through synthesis.
- In A0 both write data and SnpRespData use the one-or-more net. Write data reads it through the kept buffer ``u_flit_packer.u_write_credit_eco``, whose output ``write_data_credit_ok`` is the only credit input of the write-data issue terms. Change (a) moves that buffer's input to the two-or-more net. Without the buffer, synthesis merges the credit nets into the issue logic and the change would need several spare gates.
- The credit-to-issue path keeps at least 60 ps of setup slack at SS in A0, derived under Timing budgets, for the spare gate and detour that the change may need.

Change (b), sticky replay-queue-full flag. B0 adds ERROR.REPLAY_FULL, which is set in each cycle in which all replay entries are in use and cleared by writing 1. A0 prepares for it as follows:

- ERROR is already a sticky write-one-to-clear register in A0, with bits 31:4 free, so its write decode and its read select exist. The clear term of bit 4 is kept through synthesis, so write-data bit 4 keeps its flops in both clock domains.
- Bit 4 of the read data is already driven by STATUS.REPLAY_BUSY and by the two counters, so the read-data flops of bit 4 exist in both clock domains and are not removed by synthesis.
- The queue-full compare also holds new requests in the splitter, but synthesis folds it into that logic. A kept buffer in ``reg_file`` (``u_reg_file.u_replay_full_eco``) holds it as a net of its own, ``replay_full_tap``, which is the set term of the B0 flag and has no load in A0.

In B0 the flag is a spare scan flop on an ungated leaf of ``clk``, with its reset taken through a spare gate from the synchronized core reset. A few more spare gates form the set and clear terms, where a set in the same cycle as a clearing write wins, and add the flag to bit 4 of the ERROR read select.

The scripts in ``eco/`` find the nets they rewire by the registers behind them rather than by net name. Global placement removes the buffer that carries the name of the two-or-more net, so change (a) takes the OR of count bits 3 to 1 that feeds the one-or-more net. Change (b) uses one spare flop and six spare gates (three NOR2, a NAND2, an inverter and an OAI21). The flop holds the flag inverted and joins the ``clk`` chain link that it lengthens least, ahead of any hold buffers of that link. ``make b0-cones`` proves the changed logic against the B0 RTL, and ``make b0-cones-case`` shows that it fails when the clear term is taken from the wrong write-data bit.

Floorplan
---------

The core is a 4:1 rectangle sized from the final cell area at 46% utilization, counting the standard cells (spares, taps, clock and repair buffers included) and the macros. Before synthesis we size it from estimates:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Area (um2)
   * - Standard cells after synthesis, estimated
     - 7,500
   * - Growth through scan, clock tree, repair, taps and spares, 20%
     - 1,500
   * - 4 ``fakeram7_64x256``, 33.25 x 46.80 um each in the LEF view
     - 6,224
   * - 17 ``fakeregfile_128x64``, 8.36 x 33.60 um each in the LEF view
     - 4,775
   * - Total
     - 20,000
   * - Core at 46% utilization
     - 43,480

A 4:1 rectangle of 43,480 um2 is 417 x 104 um. The Liberty views give the macros as 1,517 and 275 um2 (10,750 um2 in all), but the core must hold the LEF footprints, so we count those. The outline is fixed at RTL freeze from the measured cell area and is recorded in the table of runs.

Mesh pins are on the north edge, AXI pins on the south edge, and clocks, resets, the register port and scan on the west edge:

===== ============================================== =====
Edge  Ports                                          Pins
===== ============================================== =====
North REQ, SNP and RSP channels                      160
North DAT channels                                   578
South AW, AR and B                                   162
South W and R                                        1,104
West  Clocks, resets, register port and scan         113
===== ============================================== =====

The densest stretch is the south edge of the data band, with about 1,100 pins in about 210 um, or one pin every 0.19 um (four M5 tracks).

The strip is cut into three bands, west to east:

.. list-table::
   :header-rows: 1
   :widths: 12 13 75

   * - Band
     - Width
     - Content
   * - Control
     - 30 um
     - Reset synchronizers, ``reg_port``, ``reg_file``, the scan ports, the clock entry and the ``reg_clk`` tree.
   * - Request
     - 175 um
     - Splitter and the AW, AR and B pins at the south. The four tracker banks at mid-height as two mirrored pairs, each pair facing a shared channel, with the replay queue beside them. Request and snoop flit logic and the REQ, SNP and RSP pins at the north.
   * - Data
     - 212 um
     - Write buffer row in the north half, with the packer between it and the north pins. Merger row in the south half, with the R registers between it and the south pins. Both rows in column pairs.

The request band is set by the tracker macros. Four ``fakeram7_64x256`` side by side take 133 um, and the remaining 42 um give the two pin channels about 21 um each for the L1 logic of the two banks that face them. The macros are 46.8 um tall, which leaves about 28 um above them for the flit logic and about 28 um below for the splitter. The control band holds the 113 west pins and little logic, and the data band takes the rest of the 417 um.

The macro pins are on M4 along one edge. Each pair therefore has one macro mirrored (MY), so that both face the shared channel, and the channel is wide enough for the pins and their buffers. In the data band, macro j of each row holds bytes 8j to 8j+7 of the line. The data macros stand in column pairs (j, j+4), in the order (0, 4), (1, 5), (2, 6), (3, 7) from west to east, each pair in about a quarter of the band, and the ninth write-buffer macro (byte masks) stands in the same row. The two rows take 67 um of the 104 um height, which leaves about 37 um for the packer, the mid-height stage and the R registers.

The write buffer sits beside the packer and the mesh data pins, and the merger beside the AXI read pins, so SRAM read data goes straight into the flit and R multiplexers. The long north-south paths are the SRAM write feeds: AXI write data up to the write buffer, mesh read data down to the merger, write-buffer bytes down to the merger, and merger lines up to the packer. They run register to register, take one pipeline stage at mid-height where needed, and cross the macros on M5 and M7.

The pin order follows the macro columns. The south data pins are grouped by 64-bit slice of the line in the order 0, 4, 1, 5, 2, 6, 3, 7 from west to east, with the write data, strobes and read data of a slice together under their column pair. Slice k of a DAT flit (bits 64k+63 to 64k) carries line slice k in the first flit and line slice k+4 in the second, so the north DAT pins of flit slice k lie over column pair (k, k+4). The pin order is a hand-off view.

Clocking
--------

``clk`` enters at the west edge. An unloaded, buffered feed on the upper layers carries it to the middle of the strip, where a balanced spine runs east and west at mid-height. The spine feeds regional trees built by CTS, so the port registers at both ends of the strip see the same arrival. A trunk driven from the west end would not meet the skew limit below. At about 0.35 ps/um (M7 with repeaters at SS) it would spread port registers between x = 30 and 350 um by about 110 ps, and the west end would arrive about 73 ps ahead of the mean.

Port registers must arrive within 47 ps of their mean arrival, which is 5% of the 943 ps period. Clock slew at the registers must be within 60 ps at TT. Clock gates are ICG cells at the leaves, with their test enable on ``scan_en``. A gate delays its registers by 60 to 110 ps at SS, more than the window allows, so no register on a port path is gated. The AXI W and R data registers, the DAT output of the packer, the DAT input of the receive buffers and the merger's merge and flit registers load through an enable on the free-running clock. ``reg_clk`` has a small tree of its own in the control band.

The SRAM macros have one typical view, which we derate by 10%, so their inputs need 55 ps of hold (50 ps in the view) at all corners. A register gives only about 28 ps of clock-to-output at FF, so with a common clock arrival each of the roughly 3,500 SRAM input pins would need about 35 ps of hold buffering. The SRAM clock pins are therefore taken off before CTS and attached afterwards at a tree level that reaches them ahead of the register mean. The offset is made of tree delay, and an ASAP7 LVT buffer is about 1.7 times slower at SS than at FF (``BUFx4_ASAP7_75t_L`` at 20 ps input slew and 11.5 fF, 43 ps against 25 ps). We set the offset to 55 ps at FF, which is about 90 ps at SS. SRAM input paths lose the offset in setup and SRAM read paths gain it. Hold buffers for what remains at FF are counted in the cell area.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold at SS and FF, both with extracted parasitics. The period is 943 ps, with 28 ps of setup and 8 ps of hold uncertainty. The SRAM figures rest on the typical view derated by 10% (218 ps clock-to-output becomes 240 ps, 50 ps setup and hold become 55 ps), so every budget through an SRAM is an estimate.

The outside delays are 360 ps for the mesh ports, 430 ps for the AXI ports and 2.0 ns for the register port. A port path inside the block gets the period less the outside delay, the setup uncertainty, the 47 ps of port-register skew and the time of the flop itself, divided by 1.05 for OCV. For an ``SDFHx1`` at SS we take 25 ps of setup and 55 ps of clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 17 53

   * - Path
     - Budget
     - Derivation
   * - Mesh input, pin to flop
     - 460 ps
     - (943 - 360 - 28 - 47 - 25) / 1.05
   * - Mesh output, flop to pin
     - 430 ps
     - (943 - 360 - 28 - 47 - 55) / 1.05
   * - AXI input, pin to flop
     - 395 ps
     - (943 - 430 - 28 - 47 - 25) / 1.05
   * - AXI output, flop to pin
     - 365 ps
     - (943 - 430 - 28 - 47 - 55) / 1.05
   * - Register port, either direction
     - 2.8 ns
     - (5,000 - 2,000 - 28 - 25) / 1.05
   * - Register to SRAM input
     - 700 ps
     - (943 - 28 - 55 - 90) / 1.05 = 733, less about 30 ps for the hold buffers that FF needs
   * - SRAM read data to register
     - 700 ps
     - (943 + 90 - 240 - 28 - 25) / 1.05, with the SRAM clock 90 ps early at SS
   * - Tracker L1, SRAM to SRAM
     - 590 ps
     - (943 - 240 - 55 - 28) / 1.05, for compare, select and write-back multiplexer
   * - Credit to DAT issue
     - 60 ps slack
     - One spare gate (about 30 ps at SS) and a detour of up to 42 um to its group and back (about 15 ps), with margin
   * - Scan shift
     - 10 ns
     - Both clocks, with 30% of the period outside the scan ports

Flops and clock cells are LVT, logic is RVT where slack allows, and SLVT is limited to 25% of the cells by the socket leakage budget.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the supply pins of the block. The processor grid above crosses the M7 straps. Macro supply pins are on M4 and are strapped by M5 over each macro. Signals route on M1 to M7.

Static IR drop must stay within 3% of the supply on each rail, at the power of the sustained workload run with 2.5 mW for each ``fakeregfile_128x64`` and 4 mW for each ``fakeram7_64x256``. The macros then draw 17 x 2.5 + 4 x 4 = 58.5 mW, and the standard cells add the power computed from the activity of that run. The drop is measured from the M7 straps, and the drop in the processor grid above adds to it (see Mesh bridge integration, section Power).

Spares
------

Spare cells take 2% of the standard-cell area, about 180 um2 of the 9,000 um2 estimated above. They are placed in groups on a grid of at most 30 um pitch. The farthest point from a group on a 30 um square grid is 30 / 1.414 = 21 um away, which leaves 4 um of the 25 um limit for legalization. The core holds 14 by 4 grid points, so a group averages about 3 um2 (an ``SDFHx1`` is 0.36 um2 and a ``NAND2xp5`` 0.06 um2). Groups around the credit logic of the packer and around ``reg_file`` are larger.

A group holds scan flops (SDFH with D, SI and SE tied and the clock on the nearest ungated leaf of ``clk``) and NAND, NOR, inverter, AOI and OAI gates with tied inputs. A few groups in the control band have their flops on ``reg_clk`` instead. Spare flops stay off gated leaves because a used flop must be clocked in every cycle. The SDFH has no reset pin, and a used flop takes its reset through a spare gate.

Scan
----

Scan is full, with sixteen chains of one clock each. Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``reg_clk`` flops. Shift runs at 10 ns on both clocks with ``scan_en`` high, and the clock gates pass the clock in shift through their test enable. The first stage of a synchronizer must not be the last flop of a chain. The last flop of a chain drives its ``scan_out`` port, so it is held to the port-register skew, and on ``clk`` it is chosen once the clock tree is built. The chains are stitched after placement, and spare flops stay out of the A0 chains.

Sizing
------

``REPLAY_DEPTH`` sets the number of replay entries. We plan 16, and any depth from 8 to 32 is accepted after trial synthesis. Each entry holds a parked line request with its slot, its park reason and its woken flag, and compares its line (or its set) with each retire and each new request. The area of the queue therefore grows about linearly with depth, and it moves the size of the block more than any other choice. Depth changes how often conflicting requests stall the splitter, not the throughput. STATUS.REPLAY_COUNT has six bits, enough for 32 entries. The area at the chosen depth and the reason for the choice are recorded in the table of runs after trial synthesis.

Protocol models
---------------

.. include:: protocol_models.rst

Verification
------------

The specification and a reference model in Python (``model/reference.py``) come before the RTL. The two Murphi models of the protocol and the tracker pipeline run with ``make model``, outside CI. A self-checking testbench (``mesh_bridge_tb``) is written from this specification and Mesh bridge interface by someone other than the RTL author. Its twelve runs must cover the following:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - A read stream and a write stream at once in the same bank phase, with snoops. Prints ``FIGURE read_cycles_per_line`` and ``FIGURE write_cycles_per_line``, each at most 2.0, and gives the activity for power.
   * - ``latency``
     - Single-line reads without contention. Prints ``FIGURE read_request_latency_cycles``, at most 6.
   * - ``bursts``
     - Each burst type, size and length, unaligned and wrapping starts, FIXED and narrow writes, partial and empty masks.
   * - ``conflict``
     - A retire in the L0, L1 and L2 cycle of a conflicting read. Same-ID writes behind a parked request to one line, with memory and B order checked. Full sets and a full replay queue. A new read or write whose line differs in one tag bit from that of a write parking in replay entry 0 to 6, which must reach the mesh while that line is held. A new read or write of a free line beside a read or write parking into an entry that last held that line, which must reach the mesh within 40 cycles. Four-line read bursts, each read twice, beside a write stream, at 2.0 cycles per line each way.
   * - ``snoop_window``
     - A snoop in each cycle between a ReadUnique completion and its merge, with a home model that honours CompAck. Snoops against owned and unowned lines. A second snoop of an owned line 1, 3 or 6 cycles after the snoop that took its data, or after that snoop's answer, which must get SnpResp.
   * - ``credits``
     - Credit starvation on each channel, grants beyond 15, and write data against SnpRespData for the last DAT credit. Four single-line partial writes against a snoop stream that keeps a SnpResp waiting, while the bridge may hold one RSP credit granted in about half the cycles. Their four B responses must return within 300 cycles, a bound of the bench.
   * - ``resets``
     - ``rst_n`` when idle after a drain and in mid-traffic, with the agent and mesh models of the bench reset alike. An access in the first cycle after release, the start of the receive credits, and ``rst_n`` in each phase of a register handshake. ``reg_rst_n`` in mid-access and a register access in the first cycle after release. A drain while the W beats of a four-line write lead its AW, followed by ``rst_n`` of the bridge alone for two ``reg_clk`` periods and 1 ns. STATUS.DRAINED must not be shown while the bridge holds W beats, and after release every line of that burst and the next must reach the mesh with its own bytes.
   * - ``registers``
     - The register map, unmapped addresses, the write-one-to-clear ERROR bits, DRAIN and IDLE.
   * - ``random``, seed 1
     - Mixed random traffic with snoops.
   * - ``review``
     - The cases of findings R14 to R19: a younger same-line write against an older one on its way to the replay queue, credits after a core reset with the mesh stop's port reset, the read slots of the merger filled behind a parked read, the wait of a new request in one bank against a read stream, a write stream and back-to-back snoops, register accesses crossed with each reset at 1 ns steps, a woken replay against snoops to its bank every second cycle, and the port bounds of Mesh bridge interface, section Performance, for a single-line read against a snoop stream, with and without a woken replay in its bank. A last case fills the 32 partial slots of the merger with partial writes whose Comp goes well ahead of their CompData, and holds the data of slot 125 until every other line has been written back.
   * - ``throughput``
     - The probes of finding R21, each printing its figures on a ``THROUGHPUT`` line: snoops every 8, 16 and 24 cycles with the write stream one and three lines off the read stream's bank phase, reads issued twice in bursts of one and two lines, and write bursts issued twice at four phases. A stream of distinct lines must reach one line every two cycles, less the DAT flits that snoop data takes (section Throughput). With the home answering reads after 40 cycles and writes after 16, partial writes (strobes 0x00ffff00ffff00ff) beside reads paced to them must take at most four cycles a line each, partial writes beside reads that are not paced must fill the DAT receive channel, and distinct reads or writes beside a stream that repeats 1, 2, 3 or 8 four-line bursts must take at most two. Distinct writes beside reads that repeat 1 to 6 four-line bursts in turn, and after a reset of the core alone beside reads that repeat 4 and then 6 four-line bursts and then 12 two-line bursts, are counted at the mesh (the second NonCopyBackWrData flit of each line, over 2,560 cycles after 800 of warm-up) and must take at most two.
   * - ``b0_changes``
     - DAT credits granted one at a time against write data and SnpRespData, a write stream with credits to spare, and ERROR.REPLAY_FULL when the replay queue fills, one entry short of full, after it drains, under each kind of write and after each reset.

Each counterexample found by the Murphi models becomes a directed case in one of these runs. The ``signoff`` command runs the bench on the RTL and the netlists and adds mutants and coverage. The bench expects A0 behaviour unless ``MESH_BRIDGE_B0`` is defined, and then expects B0 behaviour in every run. The B0 patch is checked with the same runs, with that define, and by equivalence of the B0 database with the B0 RTL.

Project scripts cover what the command does not measure:

- a shift simulation through each scan chain
- a short four-state simulation in Icarus, in which no control output is unknown after reset
- utilization, keep-outs, pin sides, macro orientation, chains, routing layers and the distance from each cell to a spare group (``scripts/check_floorplan``)
- port-register arrival against the mean, SRAM clock arrivals and hold buffer counts at SS and FF (``scripts/clock_report.tcl``)
- the SLVT share of the cells

Results, and whatever was not run, are recorded in the table of runs and in the run records.
