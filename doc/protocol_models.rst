We check the mesh protocol of the bridge and the hazard tracker pipeline with two Murphi models, ``model/mesh_messages.m`` and ``model/tracker_pipeline.m``. Both are at the smallest size at which requests to one line collide. ``make model`` generates each verifier with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with at most four threads. The work goes to ``build/model``, one log per run, with a summary in ``build/model/summary.txt``. The target runs outside CI and takes about twelve minutes with the full runs on two threads.

Rumur's own deadlock detection is off, because the clock and the other cache always have a move, and deadlock is checked as liveness instead. Each model has constants that remove one rule at a time. A run with a rule removed is expected to fail, and its log holds the counterexample. Those runs use one thread, so that the breadth-first search returns a shortest trace. Fields that carry no meaning in a state (message payloads, idle stage registers, free queue entries, retired requests) are undefined, so that equal states compare equal.

Message model
~~~~~~~~~~~~~

The message model has the bridge, the home, one other caching agent and one line. The agent gives the bridge two requests to the line with one AXI ID, each a read (ReadOnce), a full-line write (WriteUniqueFull) or a partial write (ReadUnique, merge, CompAck, WriteBackFull), at any time. The bridge issues the second request only after the first has retired, as the tracker does. The other cache issues ReadShared and ReadUnique, writes its line while it holds it in UD, and drops a shared copy silently.

The home serves one request of the line at a time. It waits for CompAck after a ReadUnique completion, and for both write data flits after CompDBIDResp. It keeps a directory of the other cache. A request of the bridge snoops that cache when the directory shows a copy. A request of the other cache always snoops the bridge, so that a snoop can reach the bridge in every state that the home allows.

We chose unordered channels. Each agent has one inbox, and any message in it may be taken first, so a snoop can pass a completion, the two data flits of a line arrive in either order, and Comp can come before or after them. A mesh with adaptive routes or several virtual channels gives no order between or within channels, and every order that a per-channel ordered mesh allows is among these, so a pass also holds for ordered channels. Credits are not modelled. Inboxes are sized so that they never fill, and an overflow would stop the run as an error.

A line is two halves, data ID 0 (bytes 0 to 31) and data ID 1 (bytes 32 to 63). A partial write changes half 0 only. The values are 0 before any write, 1 and 2 for the two writes of the bridge, and 3 for the other cache, which always writes the whole line.

The model checks the following:

- Every message is expected by the state that receives it, and any other message is an error.
- Single owner. The bridge owns a partially written line from the last part of the ReadUnique completion until it retires or answers a snoop with data, and never while the other cache holds the line in UD.
- Data. The merge of a partial write gives the last completed write with the partial write's bytes over it. A merged line that the bridge owns, a copy in the other cache, memory when the home serves a read from it, and memory whenever the system is idle all hold the last completed write.
- Order. B and R of the two same-ID requests are returned in request order. The arrival order of requests on the mesh is taken from the tracker here and checked in the tracker model.
- The window of review finding R4. No snoop reaches the bridge between the first part of a ReadUnique completion and CompAck.
- Deadlock, as liveness. From every state both requests of the agent can complete, and so can the request of the other cache.

Constant ``COMPACK_AFTER_MERGE`` set to false makes the bridge send CompAck as soon as the completion is in, before the merge. Constant ``CHECK_OWNER_AND_READS`` set to false leaves out the owner and read checks, so that such a run goes on to the merge that loses data.

Tracker pipeline model
~~~~~~~~~~~~~~~~~~~~~~

One rule firing is one ``clk`` cycle. In each cycle the environment picks a new read line and a new write line for the two inputs, whether a snoop arrives, and up to two issued entries that retire. Two is the most that can retire in one cycle, one from a read completion on DAT receive and one from the last write flit on DAT transmit. An entry can retire from the cycle after its request left L2. Snoops go to bank 0 only, because bank 1 holds a single line that collides with nothing. A snoop can arrive whenever the snoop input is empty, so snoops can take bank 0 in every cycle in which it is free.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Size
     - Model
     - Reason
   * - Banks, sets, ways
     - 2, 1, 2
     - Two lookups in one cycle, and a full set with a third line of the set.
   * - Lines
     - 4
     - X, Y and V in bank 0, W in bank 1.
   * - Replay queue
     - 3 (and 2)
     - Three entries are needed for counterexample T5. A second run with two entries holds new requests for lack of space.
   * - Requests per run
     - 4
     - Enough for every window of findings R1 and R2. A trial with five requests (and snoops to both banks) passed two million states in six minutes without the liveness proof and was stopped.
   * - Age limit
     - 4 cycles
     - The RTL ages a request after 16 cycles. At 16 the run without an age limit alone needs 1,250,883 states and 334 s to reach its first failing wait, so the full runs would take far longer than five minutes.

The model holds these registers and tables, with the timing given under Tracker pipeline:

- L0 arbiter. Up to two lookups a cycle in different free banks, in the priority snoop, oldest woken replay, new read, new write. A bank issued to in the previous cycle is not free. An aged request keeps snoops off its bank, replays off every bank and the other new request out, as under Age limit in the specification.
- L1 per bank. Valid bits read with the retire of the same cycle applied, tag compare, first free way, and the set written back at the end of L1.
- L2 per bank. Issue to the mesh or park. A snoop only occupies its bank.
- Valid flops, tags and the request that holds each entry.
- The replay queue in age order, each entry with its request, woken flag, in-flight flag and park reason (busy line or full set).
- The read and write inputs from the splitter and the snoop input.
- The wait of each new input, its registered age flag, and whether the queue had no room for it in any cycle of the wait.

Rules 1 and 2 of the specification, the order that rules 3 and 4 keep, and the age limit are in the model, with these differences from the RTL. A new request whose line matches a queue entry, or a park in L2, parks behind it in its L0 cycle without a lookup and without taking its bank, and it compares that cycle's retire as it is written. The RTL gives such a request a lookup and writes it into the queue at the end of L2, where it does not compare retires. Instead of rule 4, an entry may replay only when no older entry of its line is in the queue, and its woken flag is kept meanwhile. Rule 5 is not in the model. While both inputs hold a request, each stream may hold one entry less than the queue (the RTL keeps ``REPLAY_DEPTH`` - 2 of at least 8 while the other stream has offered a request in the last 16 cycles), a request beyond its share is not offered and does not age, and the room counts only the requests in L2 that park. The replay yields the new read's bank as in the RTL; the RTL's yield to the new write is not in the model. The model adds no stall or bypass beyond the queue-space hold described under Decisions. Which of the new read and the new write goes first is chosen by the environment in every cycle, so the checks hold for any turn rule, the RTL's among them (section Arbitration of the specification).

The model checks the following:

- Order. Requests to one line leave L2 in the order in which the arbiter accepted them, which includes same-ID writes.
- One request outstanding per line, at each issue, and at most one valid entry per line.
- Every valid entry belongs to an issued request or to the request in L2 that allocated it.
- The replay queue never overflows.
- No lost wake-up. When no request is issued and L1 and L2 are empty, the queue is empty or holds a woken entry that may start.
- Wait of the replay candidate. The oldest woken entry is granted within AGE_LIMIT + 1 cycles of its first offer, which is the 17 cycles of the specification at the RTL's limit.
- Wait of a new request. A new read is granted within AGE_LIMIT + 3 cycles and a new write within AGE_LIMIT + 5, unless the queue had no room for it in some cycle of its wait. A replay that ages in the same cycle takes the aged flag first, which adds two cycles to each against the model without a replay age limit. At the RTL's limit these are 19 and 21 cycles. The RTL's bound for a write is 22, one more, because its snoops can also take the banks of the replay and the read, which the model's snoops, all to bank 0, do not. A trial with any of the three limits one cycle lower failed, so all three are reached.
- Liveness. From every state every request can retire.

Covers in the model confirm that the runs reach each window: a retire of the line in the L0, L1 and L2 cycles of a lookup and of a replay, a retire in the set in the L2 cycle of a full-set park, parks behind a queue entry and behind a park in L2, two lookups and two retires in one cycle, a full queue, a woken replay held by the bank rule, an aged request granted, an aged request that finds its bank busy, and a snoop kept off its bank by an aged request.

Constant ``RULE_OFF`` removes one rule. Values 1 to 3 remove rules 1 to 3 of the specification, 4 puts new requests ahead of woken replays, 5 to 7 remove the rules that the model added (see Decisions), 8 removes rule 2 for parks on a full set only, 9 removes the age limit of new requests and 10 that of the replay candidate. Constant ``READS`` set to false restricts the agent to writes, so that the counterexamples show same-ID writes.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Credits on all six channels, the DAT credit kept for SnpRespData in B0, and receive buffer sizes.
- More than one line in the message model, and agents beyond the bridge and one other cache. The other cache never writes back a dirty line, so its line leaves only by a snoop.
- Snoop opcodes other than SnpShared and SnpUnique, and the ERROR bit that they set.
- Sets beyond one per bank, more ways, lines and requests than listed above, and the queue depths of 8 to 32 that the design allows.
- The snoop answer in the tracker model. Ownership lives with the merger slot and is checked in the message model.
- Transaction slots, the splitter and the packer. After the arbiter the tracker treats reads and writes alike.
- Resets of either domain.
- In the tracker model, the RTL's own form of rules 3 and 4 (see above), rule 5, the RTL's turn between the new read and the new write (the model lets either go first in any cycle), the issue queue and ``issue_hold``, the replay candidate picked a cycle ahead and the cycle without a candidate after each replay, and the two cycles from a completion to its retire.
- Waits of 5 to 16 cycles before a request ages. The bounds at the RTL's limit of 16 rest on the derivation in the specification.
- Fairness of replays. The RTL frozen for A0 let snoops keep the oldest woken replay from its bank for as long as they lasted, and a trial that bounded its wait at 10 cycles failed with a snoop to its bank in every free cycle (finding R19). The replay candidate now ages like a new request, and the model checks its wait.

Results
~~~~~~~

All figures come from one run of ``make model`` on 2026-12-23 at 00:42 UTC with rumur v2025.02.02, on a machine of 15 cores that was also routing the block (``build/model/summary.txt``). Time is the wall-clock time of the verifier, without generating and compiling it (about ten seconds a run). The full runs had four threads and the runs with a rule removed one.

The tracker model gained the stream shares and the replay yield after that run, and every tracker row comes from the model with them. The rows from ``tracker`` to ``tracker_no_park_behind`` come from a second ``make model``, started on 2026-12-24 at 00:48 UTC beside the layout of run r22; that call was stopped during ``tracker_new_before_woken``. The later rows come from ``make model MODEL_RUNS=...`` calls on the same model: ``tracker_new_before_woken`` to ``tracker_hold_when_full`` from one started at 03:34 UTC beside the post-route ECO of run r22, and the last three from two started at about 05:20 UTC beside the two sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 34 32 10 12 6 6

   * - Run
     - Change
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``messages``
     - none
     - 6,188
     - 15,062
     - 0
     - pass
   * - ``messages_early_compack``
     - CompAck before the merge
     - 1,753
     - 4,294
     - 0
     - fail
   * - ``messages_early_compack_data``
     - as above, no owner and read checks
     - 2,312
     - 5,771
     - 0
     - fail
   * - ``tracker``
     - none
     - 1,988,469
     - 19,611,038
     - 2,036
     - pass
   * - ``tracker_depth2``
     - two queue entries
     - 2,378,523
     - 22,713,078
     - 2,594
     - pass
   * - ``tracker_valid_in_l0``
     - rule 1 removed
     - 14,518
     - 70,595
     - 4
     - fail
   * - ``tracker_no_retire_compare``
     - rule 2 removed
     - 2,404
     - 10,887
     - 0
     - fail
   * - ``tracker_no_set_compare``
     - rule 2 removed for full-set parks only
     - 15,651
     - 118,591
     - 7
     - fail
   * - ``tracker_no_park_behind``
     - rule 3 removed
     - 14,662
     - 113,006
     - 6
     - fail
   * - ``tracker_new_before_woken``
     - new requests ahead of woken replays
     - 2,002,395
     - 19,687,538
     - 2,082
     - pass
   * - ``tracker_replay_passes_line``
     - replay may pass an older entry of its line
     - 62,628
     - 589,936
     - 36
     - fail
   * - ``tracker_match_queue_only``
     - rule 3 match misses the park in L2
     - 14,758
     - 113,598
     - 6
     - fail
   * - ``tracker_hold_when_full``
     - new requests wait only while the queue is full, two entries
     - 2,317,344
     - 22,239,934
     - 4,032
     - pass (expected: fail)
   * - ``tracker_hold_when_full_depth3``
     - as above, three entries
     - 1,988,469
     - 19,611,038
     - 3,397
     - pass (expected: fail)
   * - ``tracker_no_age_limit``
     - no age limit for new requests
     - 1,151,619
     - 9,196,631
     - 633
     - fail
   * - ``tracker_no_replay_age_limit``
     - no age limit for the replay candidate
     - 1,676,120
     - 15,606,023
     - 1,092
     - fail

The tracker model leaves the order of the new read and the new write to the environment whenever both inputs are full (finding R21), and with the stream shares and the replay yield the full ``tracker`` run explores 1,988,469 states in 2,036 s of verifier time and ``tracker_depth2`` 2,378,523 in 2,594 s. Both are over the five minutes aimed at, and the model has not been cut down for it.

``tracker_hold_when_full`` no longer fails, so at two queue entries the model no longer shows rule 7 needed; this is a listed miss of the model's rule-removed runs, and ``make model`` ends with an error for it. At two entries the stream shares (``DEPTH - STREAM_RESERVE``, one entry a stream while both inputs are full, counting the stream's new requests in L1 and L2) stop the second park of counterexample T7 below, which the earlier model, without the shares, had found. That is a reading of the model, not a proof. ``tracker_hold_when_full_depth3`` removes the same rule at the default three entries and finds no error either, with the same 1,988,469 states and 19,611,038 rules fired as the full ``tracker`` run: on the model with the shares, removing rule 7 changes no state that the model reaches, so the model does not show the rule needed at either depth. The RTL keeps the rule. Both runs are listed misses of the model's rule-removed runs. Without the replay age limit the model fails on the wait of the replay candidate, with snoops to bank 0 in every free cycle against two woken entries (finding R19).

Of the full tracker runs, about a quarter of the time is the search and the rest the liveness proof. Every failing run fails in the way expected, and no full run found a fault. The run without an age limit fails on the wait of a new read (T8). In ``messages``, no snoop reaches the bridge between the ReadUnique completion and CompAck, so the answer SnpResp(I) that Mesh bridge interface gives to a snoop of a partial write before its CompAck is never sent there.

Putting new requests ahead of woken replays breaks none of the checks. The park-behind rule already keeps requests to one line in order. The priority serves fairness, so that a request parked on a full set gets the freed way, and fairness is outside these checks.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below is a directed case for the bench, which checks that the design as specified gets it right. The tracker traces were taken on the model before the stream shares and the replay yield. On the model with them every tracker run with a rule removed fails as expected but ``tracker_hold_when_full`` (see Results), and its new traces have not been compared with these. In the message cases, X is one line. In the tracker cases, lines X, Y and V share bank 0 and set 0 (for example 0x00000, 0x04000 and 0x08000), W is in bank 1 (0x00040), and W0 to W3 are writes with one AXI ID. A request that arrives in cycle n is a candidate in cycle n+1. A retire in cycle n clears the valid bit at the end of n and is seen by an L1 in n. In the RTL a retire takes effect two cycles after the port event that causes it, so the bench's sweep covers a wider range of cycles than the model's. Retires are internal, so the bench makes them happen by the port event that completes the request (the second NonCopyBackWrData flit sent for a write, the second CompData flit received for a read). It sweeps that event over the cycles around the conflicting request, so that the retire falls in each cycle named.

**M1, CompAck before the merge, stale read** (``messages_early_compack``)

1. The agent writes bytes 0 to 31 of X (partial write, value 1). The bridge sends ReadUnique.
2. The home sends two CompData flits (old data, value 0) and Comp. They arrive in the order Comp, data ID 0, data ID 1.
3. With the rule removed, the bridge sends CompAck before the merge, and the home is free again.
4. The other agent sends ReadShared for X. The home sends SnpShared to the bridge, which is waiting for the write buffer's read port and answers SnpResp(I).
5. The bridge merges. The home serves the other agent from memory, which holds value 0 although the partial write has already counted as done for B.

Bench case: the home honours CompAck and sends SnpShared, then SnpUnique, for X in the first cycle after it receives CompAck and in each later cycle up to the WriteBackFull. The bridge must answer SnpRespData in state I with the merged line, its CopyBackWrData must carry state I, and the other agent must read bytes 0 to 31 from the partial write and bytes 32 to 63 from the CompData.

**M2, CompAck before the merge, data lost** (``messages_early_compack_data``)

Steps 1 to 3 as in M1. The other agent then sends ReadUnique, and the bridge answers the SnpUnique with SnpResp(I) while it waits to merge. The other agent gets the line in UD with value 0 and writes the whole line with value 3. The bridge then merges value 1 into its old copy, so bytes 32 to 63 of the other agent's write are lost. Its WriteBackFull then carries UD and overwrites memory. Bench case: as M1 with SnpUnique and a full-line write by the other agent after it gets the line. Memory at the end must hold that write.

**T1, valid bits copied in L0** (``tracker_valid_in_l0``, finding R1, retire in the L0 cycle)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 0
     -
     - W0 to X arrives
   * - 1
     - L0 W0
     - W1 to W arrives
   * - 2
     - L1 W0 allocates X. L0 W1
     -
   * - 3
     - L2 W0 issues. L1 W1 allocates W
     - W2 to X arrives
   * - 4
     - L0 W2, which copies the valid bit of X. L2 W1 issues
     - X retires (W0). W3 to X arrives
   * - 5
     - L1 W2 finds X busy in its copy
     -
   * - 6
     - L2 W2 parks, not woken. W3 parks behind W2
     - W retires (W1)

Nothing holds X any more, so W2 and W3 wait forever. W1 takes no part in the fault. Bench case: W2 to X in the cycle in which W0's retire falls into W2's L0, then in its L1 and L2 cycles. W2 and W3 must reach the mesh in order, with B in order and memory holding W3's data.

**T2, no retire compare** (``tracker_no_retire_compare``, finding R1, retire in the L2 cycle)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 0
     -
     - W0 to X arrives
   * - 1
     - L0 W0
     - W1 to X arrives
   * - 2
     - L1 W0 allocates X
     -
   * - 3
     - L2 W0 issues. L0 W1
     - W2 to X arrives
   * - 4
     - L1 W1 finds X busy
     -
   * - 5
     - L2 W1 parks. W2 parks behind it in L0
     - X retires (W0). W3 to X arrives

Neither W1 nor W2 compares the retire of cycle 5, so both enter the queue asleep, and W3 would park behind them. Bench case: the same writes, with W0's retire in the L2 cycle of W1 (and in W1's L1 cycle). All four writes must reach the mesh in order.

**T3, no set compare** (``tracker_no_set_compare``, finding R1, full set)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 0
     -
     - W0 to X arrives
   * - 1
     - L0 W0
     - W1 to Y arrives
   * - 2
     - L1 W0 allocates X
     -
   * - 3
     - L2 W0 issues. L0 W1
     - W2 to V arrives
   * - 4
     - L1 W1 allocates Y, and the set is full
     -
   * - 5
     - L2 W1 issues. L0 W2
     - W3 to X arrives
   * - 6
     - L1 W2 finds the set full
     -
   * - 7
     - L2 W2 parks on the full set, not woken
     - X (W0) and Y (W1) retire

Both ways of the set retire while W2 is on its way to the queue, so no retire is left to wake it. With four ways and at most two retires a cycle, a missed set compare delays such a request until the next retire in its set rather than losing it. Bench case: two lines of a set outstanding with the remaining ways filled, a write to a third line of the set, and retires in the set in its L1 and L2 cycles. It must issue as soon as a way is free.

**T4, no park behind** (``tracker_no_park_behind``, finding R2)

Cycles 0 to 4 as in T2.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 5
     - L2 W1 parks. L0 W2 starts a lookup
     - W3 to X arrives
   * - 6
     - L1 W2 sees X free and allocates. W1 in the queue is woken
     - X retires (W0)
   * - 7
     - L2 W2 issues ahead of W1
     -

Bench case: W1 parked on X and W2 to X behind it, with W0's retire in W2's L1 cycle. WriteUniqueFull of W1 must precede that of W2 on the REQ port, B must follow in order, and memory must end with W3's data.

**T5, replay passes an older entry of its line** (``tracker_replay_passes_line``)

Cycles 0 to 4 as in T2.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 5
     - L2 W1 parks. W2 parks behind it in L0
     - W3 to X arrives
   * - 6
     - W3 parks behind W2. W1, W2 and W3 are woken
     - X retires (W0)
   * - 7
     - L0 W1 replays
     -
   * - 8
     - L1 W1 allocates X
     -
   * - 9
     - L2 W1 issues. L0 W2 replays
     -
   * - 10
     - L1 W2 finds X busy
     -
   * - 11
     - L2 W2 parks again, asleep. L0 W3 replays, woken since cycle 6
     -
   * - 12
     - L1 W3 sees X free and allocates. W2 is woken
     - X retires (W1)
   * - 13
     - L2 W3 issues ahead of W2
     -

The woken flag of W3 went stale when W1 took the line. Bench case: three same-ID writes parked on X behind an outstanding W0, one retire waking all three, and W1's retire in the L1 cycle of W3's replay. The writes must leave in order.

**T6, rule 3 match misses a park in L2** (``tracker_match_queue_only``)

Cycles 0 to 4 as in T2.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 5
     - L2 W1 parks. L0 W2 finds no queue entry of X and starts a lookup
     - W3 to X arrives
   * - 6
     - L1 W2 sees X free and allocates. W1 is woken. W3 parks behind W1
     - X retires (W0)
   * - 7
     - L2 W2 issues ahead of W1
     -

Bench case: W2 arrives so that its L0 is the L2 cycle of the parking W1, and W0 retires in W2's L1 cycle. The writes must leave in order.

**T7, hold only while the queue is full** (``tracker_hold_when_full``, two queue entries, reads R and writes W)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 0
     -
     - R0 and W1 to X arrive
   * - 1
     - L0 R0 (reads first)
     -
   * - 2
     - L1 R0 allocates X. W1 waits for the bank
     -
   * - 3
     - L2 R0 issues. L0 W1
     - R2 and W3 to X arrive
   * - 4
     - L1 W1 finds X busy
     -
   * - 5
     - L2 W1 parks. R2 and W3 park behind it in L0
     -

The queue was empty in cycle 5, so neither input was held, and three entries are written into two. The trace comes from the model before the stream shares; on the model with them the run finds no error (see Results). Bench case: the queue filled to ``REPLAY_DEPTH`` - 1, then a park from L2 and parks of a new read and a new write of the same line in one cycle. No request may be lost, and STATUS.REPLAY_COUNT must not pass ``REPLAY_DEPTH``.

**T8, no age limit** (``tracker_no_age_limit``, finding R17, snoops S to bank 0)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Pipeline
     - Arrivals and retires
   * - 0
     -
     - R0 and W1 to X arrive, and a snoop
   * - 1
     - L0 S. R0 and W1 wait
     -
   * - 2
     - Bank 0 busy
     - A snoop arrives
   * - 3
     - L0 S
     -
   * - 4
     - Bank 0 busy
     - A snoop arrives
   * - 5
     - L0 S
     -
   * - 6
     - Bank 0 busy. R0 has waited six cycles against a limit of five
     -

The snoops can go on in this way for as long as the home sends them. With the age limit, R0 ages in cycle 4 and takes bank 0 in cycle 5, ahead of the snoop, and W1 follows in cycle 7. Bench case: run ``review``, case 4, back-to-back snoops to one bank against a new read and against a new write. The request flit of the read must reach the port within the bound that Mesh bridge specification, section Age limit, gives. The case offers each request in one phase of the snoop stream only, and case 7 sweeps the read over four phases, with and without a woken replay in its bank.

Decisions
~~~~~~~~~

Writing the models forced these choices. Each one belongs in the specification.

- The line match of rule 3 covers every queue entry of the line, whether parked, woken or replaying, and a new request in L2 that is parking. Without the L2 part the order fails (T6). A new write of the same line as a new read that parks in the same cycle parks behind it.
- A queue entry may replay only when no older entry of its line is in the queue. Woken flags of younger entries go stale when an older entry takes the line, and the oldest-woken rule alone lets them pass (T5).
- New requests wait while the queue cannot take them together with every new request in L1 and L2 and those accepted in the same cycle, because each of these may park. Waiting only while the queue is full overflows it (T7).
- A replaying entry keeps its place in the queue from L0 to L2 and returns to it if it parks again. A new request takes the youngest entry. Up to four entries are written in one cycle, two parks from L2 and two parks in L0.
- A park in L0 is written at the end of that cycle and compares its retire, like every other stage on the way to the queue.
- A retire and an allocation of the same way in one cycle leave the way valid. L1 may pick a way that retires in that cycle, and the retire compares use the tag from before the allocation.
- Up to two retires a cycle, and none before the cycle after the request leaves L2.
- The wait limit of a new request is checked only while the queue has had room for it in every cycle of its wait, because a full queue holds new requests until lines retire, and the environment may put retires off. The age flag, as in the RTL, is set only in a cycle with room. A new request that parks in L0 leaves its input and counts as granted.
- In the message model, the bridge owns a partially written line from the last part of its ReadUnique completion. It answers a snoop with data only from CompAck on, as Mesh bridge interface states. The answer SnpResp(I) before CompAck is correct only because CompAck follows the merge and the home honours it. B for a partial write is given at CompAck, and for a full write at CompDBIDResp.
- Unordered channels, and a home that snoops the bridge on every request of the other agent.
