Mesh bridge interface
=====================

The mesh bridge connects one AXI4 agent to one stop of the coherent mesh. The agent side is an AXI4 slave with 512-bit data, the mesh side four credited flit channels with 256-bit data. This note gives what is seen at the ports and registers, fully enough to verify the block from it. The internal design is in the specification.

Every output is driven from a flip-flop, and no input reaches an output without passing a flip-flop. Every port is in the ``clk`` domain except the register port, which is in ``reg_clk``, and the scan ports.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
clk            in    1     Core clock, 1.06 GHz (0.943 ns)
rst_n          in    1     Core reset, active low, asserted asynchronously
reg_clk        in    1     Register port clock, 200 MHz, asynchronous to ``clk``
reg_rst_n      in    1     Register port reset, active low, asserted asynchronously
scan_en        in    1     Scan shift enable, 0 in functional mode
scan_in        in    16    Scan chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``
scan_out       out   16    Scan chain outputs, low in the RTL until scan insertion
============== ===== ===== ==============================================================

AXI4 slave
~~~~~~~~~~

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
axi_awvalid    in    1     Write address valid
axi_awready    out   1     Write address ready
axi_awid       in    8     Write ID
axi_awaddr     in    52    Write byte address
axi_awlen      in    8     Beats minus one
axi_awsize     in    3     Bytes per beat, log2, 0 to 6
axi_awburst    in    2     FIXED 0, INCR 1, WRAP 2
axi_wvalid     in    1     Write data valid
axi_wready     out   1     Write data ready
axi_wdata      in    512   Write data, byte lane n is byte n of the line
axi_wstrb      in    64    Write strobes
axi_wlast      in    1     Last beat of the burst
axi_bvalid     out   1     Write response valid
axi_bready     in    1     Write response ready
axi_bid        out   8     Write response ID
axi_bresp      out   2     Always OKAY (0)
axi_arvalid    in    1     Read address valid
axi_arready    out   1     Read address ready
axi_arid       in    8     Read ID
axi_araddr     in    52    Read byte address
axi_arlen      in    8     Beats minus one
axi_arsize     in    3     Bytes per beat, log2, 0 to 6
axi_arburst    in    2     FIXED 0, INCR 1, WRAP 2
axi_rvalid     out   1     Read data valid
axi_rready     in    1     Read data ready
axi_rid        out   8     Read ID
axi_rdata      out   512   The whole line that holds the beat's address
axi_rresp      out   2     Always OKAY (0)
axi_rlast      out   1     Last beat of the burst
============== ===== ===== ==============================================================

Mesh channels
~~~~~~~~~~~~~

======================== ===== ===== =======================================================
Port                     Dir   Width Description
======================== ===== ===== =======================================================
mesh_req_tx_valid        out   1     Request flit valid
mesh_req_tx_opcode       out   4     Request opcode
mesh_req_tx_txnid        out   8     Transaction ID of the bridge
mesh_req_tx_addr         out   46    Line address (byte address bits 51:6)
mesh_req_tx_crd          in    1     One request credit per cycle high
mesh_snp_rx_valid        in    1     Snoop flit valid
mesh_snp_rx_opcode       in    4     Snoop opcode
mesh_snp_rx_txnid        in    8     Transaction ID of the home's snoop
mesh_snp_rx_addr         in    46    Line address
mesh_snp_rx_crd          out   1     One snoop credit per cycle high
mesh_rsp_tx_valid        out   1     Response flit valid
mesh_rsp_tx_opcode       out   4     Response opcode
mesh_rsp_tx_txnid        out   8     Transaction ID
mesh_rsp_tx_state        out   2     Line state after the response
mesh_rsp_tx_crd          in    1     One response credit per cycle high
mesh_rsp_rx_valid        in    1     Response flit valid
mesh_rsp_rx_opcode       in    4     Response opcode
mesh_rsp_rx_txnid        in    8     Transaction ID of the bridge
mesh_rsp_rx_dbid         in    8     Data buffer ID of the home, for write data
mesh_rsp_rx_state        in    2     Line state granted
mesh_rsp_rx_crd          out   1     One response credit per cycle high
mesh_dat_tx_valid        out   1     Data flit valid
mesh_dat_tx_opcode       out   4     Data opcode
mesh_dat_tx_txnid        out   8     Transaction ID (a DBID or a snoop's ID)
mesh_dat_tx_dataid       out   1     Line half, 0 for bytes 0 to 31, 1 for bytes 32 to 63
mesh_dat_tx_state        out   2     Line state carried with the data
mesh_dat_tx_data         out   256   Data
mesh_dat_tx_be           out   32    Byte enables, all ones on every flit
mesh_dat_tx_crd          in    1     One data credit per cycle high
mesh_dat_rx_valid        in    1     Data flit valid
mesh_dat_rx_opcode       in    4     Data opcode
mesh_dat_rx_txnid        in    8     Transaction ID of the bridge
mesh_dat_rx_dataid       in    1     Line half
mesh_dat_rx_state        in    2     Line state granted
mesh_dat_rx_data         in    256   Data
mesh_dat_rx_crd          out   1     One data credit per cycle high
======================== ===== ===== =======================================================

Register port
~~~~~~~~~~~~~

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
reg_req        in    1     Request, held high until ``reg_ack`` is seen
reg_write      in    1     1 for a write, 0 for a read
reg_addr       in    8     Byte address, a multiple of 4
reg_wdata      in    32    Write data
reg_ack        out   1     Acknowledge, held high until ``reg_req`` is seen low
reg_rdata      out   32    Read data, valid while ``reg_ack`` is high, 0 for a write
reg_error      out   1     Error, valid while ``reg_ack`` is high
============== ===== ===== ==============================================================

AXI4 behaviour
--------------

Every AXI4 burst is accepted: LEN 0 to 255, SIZE 0 to 6 (1 to 64 bytes a beat) and the three burst types. BURST 3 is reserved and is taken as INCR. Beat addresses follow the AXI4 rules, including the first, unaligned beat of an INCR burst and the wrap boundary of a WRAP burst. There is no exclusive access. The agent bus is as wide as a line, so byte lane n of a beat is byte n of the line that holds the beat's address.

The bridge splits each burst into line requests. Consecutive beats whose addresses lie in the same 64-byte line form one line request, so a full-size burst of four beats gives four requests and a FIXED burst gives one.

- Read line. The bridge fetches the whole line and returns one R beat for each beat of the burst in that line. Each R beat carries the whole line on ``axi_rdata``, and the agent takes the lanes that it asked for.
- Write line. The line's byte mask is the OR of the strobes of its beats. Where two beats of one line (a FIXED or narrow burst) write the same byte, the later beat wins. Only bytes whose strobe is set are written. A line whose mask is all ones is a full-line write, and any other line, an empty mask included, is a partial write.

The agent may offer W beats before their AW, but the bridge takes a W beat only after it has accepted the AW of that beat's burst, which AXI4 allows. The first beat of a burst is taken two cycles after its AW handshake at the earliest, so the agent must not wait for ``axi_wready`` before raising ``axi_awvalid``. R beats leave in the order in which the AR requests were accepted, and B responses in the order in which the AW requests were accepted, whatever their IDs. This is stricter than AXI4 requires. A B response is sent once every line of its burst is done, as defined under the mesh flows below. ``axi_bresp`` and ``axi_rresp`` are always OKAY. A burst's length is taken from ``axi_awlen``, so ``axi_wlast`` is not read.

The ready signals come from two-entry skid buffers. While CONTROL.DRAIN is set, ``axi_awready`` and ``axi_arready`` are low. W beats of bursts already accepted are still taken, and every accepted burst completes. The W beats of refused bursts stay with the agent.

Mesh behaviour
--------------

Transaction IDs
~~~~~~~~~~~~~~~

A transaction ID of the bridge is 8 bits. Bit 7 is 0 for a write-buffer slot and 1 for a merger slot, and bits 6:0 are the slot. A response or data flit from the home carries the ID of the request that it answers, so it addresses its slot directly.

Opcodes and states
~~~~~~~~~~~~~~~~~~

======== ================== ====== ===================================================
Channel  Message            Opcode Use
======== ================== ====== ===================================================
REQ tx   ReadOnce           1      Agent read of a line
REQ tx   ReadUnique         2      First step of a partial write
REQ tx   WriteUniqueFull    3      Full-line write
REQ tx   WriteBackFull      4      Last step of a partial write
SNP rx   SnpShared          1      Snoop from the home
SNP rx   SnpUnique          2      Snoop from the home
RSP tx   SnpResp            1      Snoop answer without data, state I
RSP tx   CompAck            2      Partial write merged, ownership acknowledged, state UD
RSP rx   Comp               1      Completion of a ReadUnique, with its state
RSP rx   CompDBIDResp       2      Completion of a write request, with its DBID
DAT tx   SnpRespData        1      Snoop answer with the owned line, state I
DAT tx   NonCopyBackWrData  2      Data of a WriteUniqueFull, state I
DAT tx   CopyBackWrData     3      Data of a WriteBackFull
DAT rx   CompData           1      Data of a ReadOnce or ReadUnique
======== ================== ====== ===================================================

Line states are I (0), SC (1), UC (2) and UD (3). Opcode 0 and all opcodes not listed are unused. The state received with Comp and CompData is not used by the bridge.

Flows
~~~~~

- Read line. The bridge sends ReadOnce with a merger-slot ID. The home answers with two CompData flits in either order. When both have arrived the line is complete, its tracker entry retires and its R beats can leave.
- Full-line write. The bridge sends WriteUniqueFull with a write-buffer slot ID. The home answers with CompDBIDResp, and the line is then done for B. The bridge sends the line as two NonCopyBackWrData flits whose transaction ID is the DBID. The entry retires when the second flit is sent.
- Partial write. The bridge sends ReadUnique with a merger-slot ID. The home answers with two CompData flits and one Comp, in any order. The bridge then owns the line. It merges the write bytes (by mask) into the returned line, and only after the merged line is written into the merger slot does it send CompAck with the same ID. The line is then done for B. The bridge then sends WriteBackFull with the same ID, the home answers with CompDBIDResp, and the bridge sends two CopyBackWrData flits (state UD, transaction ID the DBID). The entry retires when the second flit is sent.
- Snoop. If the snooped line is owned, which is the case from the CompAck of a partial write until its entry retires or it has answered a snoop with SnpRespData, the bridge answers SnpRespData: two flits with the merged line, state I and the snoop's transaction ID. The line is then marked snooped, and its CopyBackWrData carries state I, so the home drops that data. In every other case, a later snoop of a snooped line included, the bridge answers SnpResp with state I at once. A snoop never waits for a request of the bridge.

The bridge assumes two things of the home. It never snoops a line for another agent between sending the completion of the bridge's ReadUnique and receiving the bridge's CompAck. It orders a request behind an earlier write to the same line whose data it still awaits.

The data flits of one line leave on consecutive flits of the DAT channel, data ID 0 first, and lines never interleave, though a flit may wait for a credit. SnpRespData goes ahead of waiting write data at a line boundary. A snoop whose answer is not ready yet (its tracker lookup takes three cycles) does not hold back write data that is, so the CopyBackWrData of an owned line can leave with state UD a few cycles before the answer to a snoop of that line that arrived earlier, which is SnpRespData with the same merged line, or SnpResp with state I when the snoop's lookup comes after the entry retired.

Credits
~~~~~~~

Each channel is credited per flit. A transmitter may send a flit only while it holds a credit, and a receiver returns one credit per cycle in which its ``_crd`` wire is high.

- Transmit. The bridge holds no transmit credit after reset. The mesh stop grants credits on ``mesh_req_tx_crd``, ``mesh_rsp_tx_crd`` and ``mesh_dat_tx_crd``, and the bridge holds at most 15 on a channel. A grant at an edge at which the bridge holds 15 credits and sends no flit on that channel is dropped and sets ERROR.CREDIT_OVERFLOW.
- Receive. The bridge has room for 4 snoop, 8 response and 8 data flits. It grants this room on ``mesh_snp_rx_crd``, ``mesh_rsp_rx_crd`` and ``mesh_dat_rx_crd``, one credit per cycle on each channel, starting 16 clk cycles after the core reset is released (see Resets), and afterwards returns one credit for each flit that it takes out of its buffer.
- Write data. In revision A0 a write-data flit (NonCopyBackWrData or CopyBackWrData) is sent when at least one DAT credit is held. In revision B0 it is sent only while two or more DAT credits are held, so the last credit is kept for SnpRespData. In B0 the mesh stop must let the bridge hold at least two DAT credits at once, or write data never leaves. SnpRespData needs one credit in both revisions.

Unexpected messages
~~~~~~~~~~~~~~~~~~~

A flit that no state of the bridge expects is dropped, its credit is returned and an ERROR bit is set:

- A Comp, CompDBIDResp or CompData whose transaction ID does not wait for it, or an unused RSP or DAT opcode: ERROR.UNEXPECTED_RESPONSE or ERROR.UNEXPECTED_DATA.
- A snoop with an unused opcode is answered SnpResp with state I and sets ERROR.UNKNOWN_SNOOP.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two write lines to one line
     - Take effect in AW acceptance order, whatever their IDs. Memory ends with the later line's bytes over the earlier's.
   * - Two read lines to one line
     - Both return the line. R order is AR acceptance order.
   * - A read and a write of one line, both outstanding
     - Order free. The read returns the whole line as it was either before or after the write, never part of each.
   * - A read accepted after the B of a write to its line
     - Returns the written bytes.
   * - Same-ID writes behind a parked request to one line
     - Leave for the mesh in AW acceptance order, and their B responses follow that order.
   * - Request to a line with an outstanding request
     - Parked in the replay queue until that line retires, then issued in arrival order. No two requests of the bridge to one line are on the mesh together.
   * - Request to a line whose older request is on its way to the replay queue
     - Parks behind the older request, which is compared from L1 up to its write into the queue. Requests to one line issue in arrival order.
   * - Request to a set whose four ways are busy
     - Parked until any line of the set retires. Requests to different lines of the set issue in any order.
   * - Reads that fill every read slot behind a parked read
     - No effect on partial writes, which have slots of their own (see Transaction IDs). A read or partial write holds its slot from before its first lookup until its last R beat has been read out of the slot, or its WriteBackFull data has left.
   * - New requests while the replay queue is full, or while requests of their kind (reads, or writes) hold ``REPLAY_DEPTH`` - 2 replay entries and a request of the other kind has waited in the splitter within the last 16 cycles
     - Wait in the splitter. Snoops and woken requests go on.
   * - Snoop against an own request, not owned
     - SnpResp, state I, at once. The own request goes on unchanged.
   * - Snoop against an owned line
     - SnpRespData with the merged line, state I. The following CopyBackWrData carries state I, and a later snoop of the line gets SnpResp, state I.
   * - Write data against SnpRespData for a DAT credit
     - SnpRespData first at a line boundary. In B0 write data also leaves the last credit unused.
   * - Register access during a core reset
     - Held unacknowledged until the core is out of reset, then performed on the reset registers.
   * - Register access during a register-port reset
     - Abandoned. A write already passed to the core may take effect or not, and only with its own address and data.
   * - Core reset after the core has answered a read
     - Acknowledged with the data that the core read. The words that cross have no reset and change only when a request is taken or answered.

Register port
-------------

The register port is a four-phase handshake in ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. The bridge raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid, and holds them until it sees ``reg_req`` low. It then lowers ``reg_ack``, and the next request may start once ``reg_ack`` is low. The request crosses to the ``clk`` domain and back through two-flop synchronizers, and an access takes at most 12 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` while the core runs and ``reg_clk`` runs at no more than a quarter of the ``clk`` frequency.

An address that is not a multiple of 4 or not in the map below gives ``reg_error`` high and ``reg_rdata`` zero, and a write to it changes nothing. Reserved bits read 0 and ignore writes.

======= =========== ====== ========== ===========================================================
Address Register    Access Reset      Fields
======= =========== ====== ========== ===========================================================
0x00    ID          RO     0x4D420001 Block identifier
0x04    CONTROL     RW     0          [0] DRAIN: stop accepting AW and AR
0x08    STATUS      RO     0x1        [0] IDLE, [1] DRAINED (DRAIN and IDLE), [4] REPLAY_BUSY (replay
                                      queue not empty), [13:8] REPLAY_COUNT (entries in use)
0x0C    ERROR       W1C    0          [0] UNEXPECTED_RESPONSE, [1] UNEXPECTED_DATA, [2] UNKNOWN_SNOOP,
                                      [3] CREDIT_OVERFLOW, [4] REPLAY_FULL (B0 only, 0 in A0)
0x10    PARK_COUNT  RO     0          Requests parked in the replay queue since reset, wraps
0x14    SNOOP_COUNT RO     0          Snoops received since reset, wraps
======= =========== ====== ========== ===========================================================

ERROR bits are sticky. Each is set by its event and cleared by writing 1 to it. An event in the same cycle as the clearing write leaves the bit set. In B0, REPLAY_FULL is set in every cycle in which all replay-queue entries are in use. IDLE is 1 when no burst, W beat, line request, tracker entry, replay entry, buffer slot, snoop or response is in the bridge and no accepted burst is still owed W beats.

Resets
------

Each reset acts on its own domain, and each asserts asynchronously and is released through a two-flop synchronizer.

While ``rst_n`` is low, from the first rising ``clk`` edge on, every AXI ready and valid output, every mesh valid and every receive credit wire is low. The bridge drops all outstanding work, all transmit credits and every register of the ``clk`` domain returns to its reset value. After ``rst_n`` rises, ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise no earlier than the third rising ``clk`` edge. The bridge ignores credit grants on the first three rising ``clk`` edges after ``rst_n`` rises, so the mesh stop grants its transmit credits from the fourth edge on. The agent may raise a valid in the first cycle after release and hold it until it is taken. The first receive credit is granted 16 to 20 ``clk`` cycles after ``rst_n`` rises.

Credits restart with the bridge. The mesh stop must clear the receive credits that it holds from the bridge, and grant its transmit credits afresh, whenever ``rst_n`` is asserted, since the bridge grants its full receive room again after release and holds no transmit credit. ``rst_n`` must stay low for at least two ``reg_clk`` periods (10 ns) so that the register port sees it.

Because the home is elsewhere on the mesh, a core reset with work outstanding must be a reset of the agent and the mesh stop too. Software first sets CONTROL.DRAIN and waits for STATUS.DRAINED when the bridge alone is to be reset.

While ``reg_rst_n`` is low, ``reg_ack`` is low and the request in flight is abandoned. The core side returns to idle and the core registers keep their values. ``reg_rst_n`` must stay low for at least two ``reg_clk`` periods.

While the core is in reset the register port sees a synchronized copy of the core reset and holds a request unacknowledged until the core is out of reset. The request is then performed on the reset registers and acknowledged.

Performance
-----------

- Read latency. Without contention and with a REQ credit held, ``mesh_req_tx_valid`` rises for a single-line read 5 cycles after the AR handshake: the AR is taken on edge 0 and the flit is on the port after edge 5. The specification allows at most 6.
- Snoop streams. Against back-to-back snoops to its bank, with the issue queue empty, room in the replay queue for requests of its kind and a REQ credit held, a single-line read has its request flit on the port at most 24 cycles after its AR handshake (22 without a woken replay), and a single-line write at most 27 cycles after the later of its AW handshake and its last W beat.
- Throughput. One line every two cycles in each direction, reads and writes at once, for full-line bursts whose lines spread over the tracker banks (address bits 7:6). The DAT channels (one 256-bit flit a cycle) set this rate, and at full duplex the REQ channel is full too. Partial writes need two requests and run slower.
- A stream whose lines all fall in one bank gets one tracker lookup every two cycles, which still carries one stream at full rate. A read and a write stream in one bank share that rate.

Scan
----

In the RTL the scan ports are declared and ``scan_out`` is tied low. After insertion, chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``reg_clk`` flip-flops. In shift mode ``scan_en`` is 1, both clocks run at 10 ns, and the outputs other than ``scan_out`` are free, whatever ``rst_n``. In functional mode ``scan_en`` must be 0.
