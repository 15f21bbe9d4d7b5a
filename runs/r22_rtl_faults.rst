r22: five RTL faults against the specification
===============================================

Five faults were found by cases worked against the specification and the interface. Each got a bench case first, written from the documents, which fails on the RTL of 78d27dc, and then a mend at its cause. The SRAM check derates and the 2% spare bar went in with them, so that A0 is laid out once with all of it (run r22).

Bench cases on the RTL before the mends
---------------------------------------

``signoff run signoff/mesh_bridge.toml --only design,bench`` with the new cases and the old RTL:

.. code-block:: text

   second snoop 1 cycles after the snoop that took line 000000008400: answered SnpRespData, expected SnpResp with state I
   drain with W beats ahead of their AW: STATUS.DRAINED with 2 W beats taken ahead of their AW
   NonCopyBackWrData of line 00000000a600 differs from the AXI write
   no fourth B within 1300 cycles, the bench allows 300
   THROUGHPUT partial_beside_reads write 9.231 read 2.978
   read stream at 2.913 cycles per line (reads beside writes repeating one burst)
   full-line write stream at 6.630 cycles per line (writes beside reads repeating one burst)

The stricter home model of the bench (a second SnpRespData for a line that a snoop has already taken is an error) also fails ``random`` and ``resets`` on the old RTL, in traffic that was there before.

Mends
-----

- Second snoop. ``snoop_push_data`` chose a data answer from ``owned``, which stays set until the entry retires. It now also reads the snooped mark and the mark of the cycle before. ``owned`` keeps its other use (a WriteBackFull may be outstanding).
- Drain. The W skid took beats ahead of their AW and was left out of IDLE, so a drain with beats held for an AW that DRAIN refused reported DRAINED, and the reset lost them. ``axi_port`` now takes a W beat only for a burst that the splitter has taken, counting the beats still owed (``w_due``), and IDLE waits for the skid and the count. Nothing new hangs on ``axi_awvalid``, and ``axi_wvalid`` only picks one of two registered ready terms. Workload and read latency are unchanged (2.0 and 2.0 cycles a line, 5 cycles).
- CompAck. A waiting SnpResp always went ahead of CompAck. A flag (``ack_turn``) now gives CompAck the next RSP credit once a SnpResp has left while it waits. With one RSP credit granted in half the cycles the four B responses return within 57 cycles, and a scratch checker found at most one SnpResp ahead of a CompAck at the head and at most seven RSP flits between a merge and its CompAck.
- Partial writes. One state machine took each partial line from slot pick to WriteBackFull, seven cycles or more a line. The merge is now a pipeline of one line a stage (pick, slot lookup, write-buffer read, bytes, merge write), the merge write goes in halves beside data flits, merged lines wait in merge order in a four-entry CompAck queue, and WriteBackFull is picked from a per-slot flag. About 125 flops more in the merger.
- Replay room. While the queue could not take every new request that might park, new requests of both streams waited, and a stream that repeats its lines kept it there. Each stream may now hold at most ``REPLAY_DEPTH`` - 2 entries while the other has offered a request in the last 16 cycles, a request beyond its share is not offered and does not age, and the room counts only the lookups of L2 that park.
- Replay yield. With the shares alone, distinct reads beside writes that cycle over three bursts ran at 2.12 cycles a line at every depth. A trace of 2,624 cycles at depth 8 showed the read stream losing 926 cycles to its own busy bank and 462 to a replay that wanted the same bank, in a pattern of 34 cycles in which each replay and the parking write behind it landed on the bank that the read wanted next. Once a replay has taken the new read's bank, the replay candidate now yields that bank until the read is granted beside it, and an aged replay never yields. The read then lost 93 cycles to replays. A yield of one cycle also met 2.0 but took the rereads of the ``conflict`` case to 602 and 605 of 640 at depths 16 and 32 in a copy of that case.

Results
-------

Cycles a line of the stream measured, home answering reads after 40 cycles and writes after 16, credits at once. Partial writes use strobes 0x00ffff00ffff00ff on every beat.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Partial writes and reads, reads paced to the writes
     - 7.13 and 4.03
     - 4.00 and 3.96
   * - Partial writes and reads, reads not paced
     - 9.23 and 2.98
     - 7.50 and 2.73 (DAT receive full)
   * - Partial writes alone, home at 16 cycles
     - 7.2
     - 2.0
   * - Distinct reads beside writes repeating 1, 2, 3 and 8 bursts, depth 8
     - 4.12, 2.06, 2.06, 2.00
     - 2.000 in each (2.123 at P = 3 with the shares alone)
   * - Distinct writes beside reads repeating 1, 2, 3 and 8 bursts, depth 8
     - 6.56, 1.89, 1.91, 2.00
     - 2.000 in each
   * - Distinct reads beside writes repeating 1 burst, depth 16 and 32
     - 4.14 and 2.07
     - 2.000 and 2.000

The fault report asked for three cycles a line for partial writes beside reads, from the specification's old sentence that REQ bounds both streams. A pair of lines needs three requests but brings four data flits in (two CompData for the read, two for the ReadUnique), so the DAT receive channel bounds both streams to four cycles a line, and the specification now says so. Unpaced, the two streams fill that channel and share it about as their merger slots do (96 read slots to 32 partial slots). The bench holds the paced case to four cycles each and the unpaced case to a full channel.

A reserve of three entries in place of the yield met 2.0 in every probe but failed the rereads of the ``conflict`` run at depth 8 (567 of 640 reads), where the rereading stream needs about six entries. The yield costs one probe that the specification leaves out of the rate: in ``rewrite_phase0``, whose write lines all repeat, writes run at 2.196 cycles a line over the early window (2.000 before) and 2.000 over the late one.

The idle flop of the tracker read the arbiter's grants, which put the grant logic ahead of it (-122.9 ps at SS on the first placement of r22, from ``u_mesh_receive.snoop_valid``). It now reads the offered candidates, which are flops; a unit that offers a candidate is not idle itself, so STATUS.IDLE is unchanged.

Models
------

The tracker model carries the shares (each stream one entry short of the queue while both inputs hold a request) and the yield. Run ``tracker`` finds no error: 1,952,169 states in 1,998 s with the shares alone (``make model``, four threads), 1,988,469 states in 2,472 s with the yield (two threads). The full ``make model`` on the final model is in Protocol models, section Results.
