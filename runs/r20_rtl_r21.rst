r20: RTL change for finding R21 (issue queue and read-write turn)
=================================================================

The RTL changes a second time after the freeze at commit 1fc6415, for finding R21: the twelve probes of bench run ``throughput`` failed against one line every two cycles, a listed miss that kept A0 and B0 at ``SIGNOFF OPEN``. The change is in ``rtl/hazard_tracker.sv`` only. No port, register, SRAM wrapper, clock gate, ECO buffer or queue depth of the specification's sizing table moved; ``REPLAY_DEPTH`` stays 8.

Causes
------

Each probe was traced cycle by cycle at the L0 arbiter (a ``bind`` module that prints the candidates, grants, bank-busy bits, queue room and turn flag of each cycle, in a scratch Verilator build outside the repository). The three groups of probes fail for three reasons:

- Snoops every 8 to 24 cycles, write stream one or three lines off the read stream's phase. REQ is full and the issue queue has room for one request in most cycles, so only one new request is granted a cycle, and the turn flag decides the share. A snoop takes the bank of the waiting write; in the next cycle the write's bank is still busy, the write is not open, so it never took the turn, and the read was granted three times in a row. Reads took five of every eight requests until the merger's 96 read slots were full.
- Write bursts issued twice. Every lookup from L1 to the issue queue counts against the queue's room, the lookups that will park included. With four entries and one lookup in four parking, the room fell to one in most cycles, one request was granted a cycle, and REQ idled in about 3% of the cycles: reads 2.061 to 2.065 cycles a line.
- Reads issued twice in bursts of one or two lines. With four issue entries the same room loss held the write stream to 4.0. With six entries REQ has room to spare, and the lookups bound the streams instead: the read stream visits each bank twice in a row, and where the read and the write want the same bank, the bank-busy rule leaves a cycle without a grant. The read won those ties, and writes fell to 2.151 to 2.159.

Trials
------

Scratch builds of the bench (Verilator at -O0, 3 minutes a build), the RTL of fa446a4 with one change at a time. Figures are cycles a line for the stream that each probe judges: the write stream's first window for the snoop and reread probes, the read stream for the rewrite probes. The conflict run's full duplex with rereads needs 639 of 640 read and write lines.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Change
     - Snoop probes
     - Reread probes
     - Rewrite probes
     - Conflict run
   * - none (fa446a4)
     - 2.085 to 2.192
     - 4.000, 4.000
     - 2.061 to 2.065
     - pass
   * - issue queue of 6
     - 2.085 to 2.192
     - 4.000, 4.000
     - 2.000
     - not run
   * - replay queue of 16
     - 2.085 to 2.192
     - 2.929, 2.155
     - 2.061 to 2.065
     - not run
   * - issue queue of 6 and replay queue of 16
     - 2.085 to 2.192
     - 2.159, 2.000
     - 2.000
     - not run
   * - and a one-cycle hold of the read after each read granted while a write waits
     - 2.000
     - 2.661, 2.166
     - 2.000 to 2.188
     - not run
   * - as row 4, and the write takes the turn after any read granted while it waits
     - 2.000
     - 2.151, 2.000
     - 2.000
     - pass
   * - as row 6, and the write always first
     - 2.000
     - 2.000, 2.000
     - 5.614 to 6.432
     - not run
   * - as row 6, and the stream that parked gives the turn
     - 2.000
     - 2.000, 2.000
     - 2.000
     - fail, 616 to 625 read lines
   * - as row 8, only while the issue queue has room for two
     - 2.000
     - 2.000, 2.000
     - 2.000
     - pass
   * - as row 9, replay queue of 8 (this change)
     - 2.000
     - 2.000, 2.000
     - 2.000
     - pass
   * - as row 10, issue queue of 4
     - 2.000
     - 1.866, 1.810
     - 2.061 to 2.065
     - fail

The first trial of the one-cycle hold (row 5) stopped reads for good: the bank's fields followed the turn flag, which the hold did not set, so a write was granted with a read's fields. Row 5 sets the flag with the hold. Row 8 shows why the park rule waits for room for two: in the conflict run REQ is full (room for one in about two thirds of the cycles), the rereading read stream gave every tie away, and writes ran ahead. In the reread probes REQ has room and the lookups are the bound.

Change
------

- ``ISSUE_DEPTH`` 4 to 6. The room count is a thermometer code, which was six bits wide. At six entries the queue and the two sends of L2 reach eight, so the code is now ``ISSUE_DEPTH + 2`` bits wide: at six bits a count of eight would read as six, and after the shift for the two requests that leave by the next cycle the room would have been overstated by two.
- The turn flag (``write_favoured``) keeps its rules (an aged request takes it, a granted write gives it to the read, a write that was open and not granted takes it) and gains two: a write that waits while a read is granted takes it, whether or not its own bank was free; and, while the issue queue has room for two, a stream whose new requests parked in the last 16 cycles gives the turn to the other stream, if that one's did not. Two 4-bit counters, loaded at each park in L2, hold the 16 cycles.
- The age flags come first, so the wait bounds of section Age limit (replay 17, read 19, write 22 cycles) rest on the same derivation; the turn only orders the read and the write before either ages.

The specification gives the turn's rules (section Arbitration), the six issue entries, and the new text of the Throughput limits for repeated lines and bank phase.

Tracker pipeline model
----------------------

The model took the read first in every cycle. It now lets the environment choose, in every cycle, which new request is favoured in the next, so its checks (one entry per line, no lost wake-up, the wait limits of the replay, read and write, every request retires) hold for any rule that orders the two.

Checks on this RTL
------------------

Synthesis: 106,008 cells and 24,423.0 um2, against 105,309 cells and 24,259.7 um2 for fa446a4.

.. code-block:: text

   signoff run signoff/mesh_bridge.toml -j 3 --only lock,design,bench,coverage,mutants       design 14 of 14; bench: all 12 runs pass
   signoff run signoff/mesh_bridge_b0.toml -j 2 --only lock,design,bench,coverage             design 14 of 14; bench: all 12 runs pass
   make xcheck                                                                               reset_xcheck: 1 passed, 0 failed

Both bench and coverage calls ended FAIL only on the pending rows of the throughput miss, which nothing failed under any more; the rows are removed. Coverage is the same on A0 and B0: lines 99.613% (1,543 of 1,549), branches 99.293% (702 of 707). Uncovered are the full-counter branches of ``reg_file`` (lines 135 and 156), the way pick of a replay that hits in L1 (``hazard_tracker.sv``, line 645) and an ``elsif`` of ``replay_queue`` (line 164).

The THROUGHPUT lines of the bench on this RTL (A0; B0 gives the same):

.. code-block:: text

   snoop8_offset1   write 2.000 read 2.000    late 2.000 2.000
   snoop8_offset3   write 2.000 read 2.000    late 2.000 2.000
   snoop16_offset1  write 2.000 read 2.000    late 2.000 2.000
   snoop16_offset3  write 2.000 read 2.000    late 2.000 2.000
   snoop24_offset1  write 2.000 read 2.000    late 2.000 2.000
   snoop24_offset3  write 2.000 read 2.000    late 2.000 2.000
   reread1          write 1.882 read 2.388    late 2.000 2.246    (reads repeat)
   reread2          write 1.790 read 2.315    late 2.000 2.144    (reads repeat)
   rewrite_phase0   write 2.203 read 2.000    late 2.000 2.000    (writes repeat)
   rewrite_phase1   write 2.192 read 2.000    late 2.000 2.000    (writes repeat)
   rewrite_phase2   write 2.192 read 2.000    late 2.000 2.000    (writes repeat)
   rewrite_phase3   write 2.184 read 2.000    late 2.000 2.000    (writes repeat)

A write figure under 2.0 in the first window is the write stream catching up on lines whose data it took earlier; the DAT channel carries at most one line every two cycles.

Mutants
-------

The first mutant run on this RTL (``signoff run signoff/mesh_bridge.toml -j 3 --only lock,design,bench,coverage,mutants``) caught 28 of 30 and 20 of 20. The draw changes with the design, and one new survivor came up: mutant 22, the compare ``data_write_slot == 7'(i)`` stuck at 1 for merger slot 125 (``rtl/response_merger.sv``, line 631), which sets that partial slot's ``complete`` flag whenever any line's data is written. A partial write in slot 125 could then merge before its own CompData, if its Comp came first. No case had all 32 partial slots in use. Bench run ``review`` gains case 8: 32 partial writes whose home holds each line's CompData while the Comp goes ahead, then releases every line but the one in slot 125, and checks that no CompAck for slot 125 leaves before its data, and the merged line in memory. On a copy of the RTL with the mutant written in by hand the case fails ("CompAck with ID fd sent while the home still held its CompData"), and the run passes on the RTL.

.. code-block:: text

   signoff run signoff/mesh_bridge.toml -j 3 --only lock,design,bench,coverage,mutants    (with case 8)
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.613 % (1543 of 1549), branches 99.293 % (702 of 707)
   PASS  mutants      all 96.667 % (29 of 30 caught, 1 proved equivalent, 1 set aside), control 100 % (20 of 20)
         survivor 20: rtl/replay_queue.sv:262, check_line_of[79] stuck at 1 in 'check_line_of[c] == insert_line[1]' (line_match)

Survivor 20 is the one left by run r16: entry 7 of the replay queue is written only when the seven others are in use or filling, while a new read is granted only with room for it, so by that argument, which no proof has checked, no test at a depth of 8 reaches it.

Layout of this RTL
------------------

``make final`` from the synthesis of this RTL, with the bench and model runs beside it (so the placement took 28 minutes against r19's 19):

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 (RTL of fa446a4)
     - r20 (this RTL)
   * - Synthesis
     - 105,309 cells, 24,259.7 um2
     - 106,008 cells, 24,423.0 um2
   * - Placement, worst setup at SS (flow report)
     - -147.0 ps
     - -88.2 ps
   * - Tree and its repair
     - 5,369 hold buffers, setup met
     - 5,062 hold buffers, setup met
   * - Global route
     - +9.0 ps, 137 hold buffers
     - +2.6 ps, 1,350 hold buffers
   * - Detailed route at twelve threads
     - 0 violations, 42 min with pin access, 24.5 GB
     - 0 violations (29,262 after iteration 0), 45 min with pin access, 24.4 GB
   * - Post-route ECO
     - 515 hold and 4 slew buffers; +8.8 ps after the ECO route
     - 203 hold buffers, 29 threshold swaps, 1 upsize; -94.6 ps after the ECO route (TNS -1.34 ns), slew 467.9 ps against 320 ps

The ECO's repair met setup on the parasitics of the routed database (-22.4 ps to +6.6 ps), but the extraction after its route gave -94.6 ps at ``u_axi_port.aw_spare[43]``, and 29 more AW input registers failed. The path from ``axi_awvalid`` runs through ``place11778`` (BUFx10), which drives a 91-pin net to the AW registers' input multiplexers; the net's wire took 137 ps, with 411 ps of slew at the far loads:

.. code-block:: text

     90   92.6   43.2   34.5 1184.2 v place11778/Y (BUFx10_ASAP7_75t_SL)
                411.5  137.0 1321.2 v _130092_/A (NAND2x2_ASAP7_75t_SL)
      1    0.6  112.3   75.7 1396.9 ^ _130092_/Y (NAND2x2_ASAP7_75t_SL)

Of the net's 91 cells, the ECO changed one: ``_130109_`` from NAND2x1 to NAND2x2. (Correction from run r21, ``runs/r21_eco.rst``: it also swapped the inputs of ``_130092_``, and on the SPEF before the ECO the net already had 89 ps of wire and 270 ps of slew at its far loads.) A net keeps its wires only if its pins and cells stay as they were, so the whole 91-pin net was routed again, through the routed die. The ECO stage now keeps its hands off such nets: the cells on nets of more than 32 pins, and those nets, are marked dont-touch for the repair and released after it, and a threshold swap, which keeps the cell's outline and pin shapes (the three LEF views of a cell differ only in the name and the implant layer), no longer sends a net back to the router.

The first form of that fix failed: the repair marked 51,728 cells on 1,309 nets of more than 32 pins (gated clock nets and wide selects among them), and ``repair_design`` stopped on a buffer it could not put in front of a kept clock-gate enable (``RSZ-3006``, ``u_hazard_tracker.gen_issue_slot[2].u_slot_gate.enable``). The ECO script is back at its r19 form, and the final database of r20 is the one with -94.6 ps. The next attempt keeps the wires of such a net rather than its cells: leave a net out of the router's list when its cells changed only in drive within their own row gap, or run a second repair and route of the touched nets on the new extraction. Neither has been run.

No view, own check or sign-off run has been run on the r20 layout: with setup at -94.6 ps it cannot pass ``slack``, and B0 is built from it.

Tracker model, ``make model`` on this RTL's model (``build/model/summary.txt``, four threads for the full runs, the block routing beside it): ``tracker`` 691,191 states in 964 s, ``tracker_depth2`` 1,065,879 states in 1,402 s and ``tracker_new_before_woken`` 695,307 states in 1,018 s pass; every run with a rule removed fails as expected. The full runs are over the five minutes aimed at.
