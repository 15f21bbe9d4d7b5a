r09: tracker age limit and L0 timing
=====================================

Run r08 showed that back-to-back snoops to one bank hold back a new read of that bank for as long as they last (565 cycles in the bench's ``review`` run, finding R17). The tracker now counts how long each new read and write candidate has waited. One that has waited 16 cycles sets a registered flag with its bank, and in the next cycle it takes that bank ahead of snoops and replays for one lookup, while replays and the other new candidate wait. The flag is set only when the request had room in the issue and replay queues, and a held issue queue or a full replay queue clears it, so snoops and replays keep draining. A snoop loses at most one lookup to an aged request.

The same change took the two placed paths of r07 off the L0 cycle:

- The valid bits of the set are read from the next state of the valid flops and the read is split over L0 and L1: L0 registers the eight sets that ``lookup_set[5:3]`` names and L1 picks one with the low set bits, so the late set address drives a short multiplexer.
- Retires that take effect in the L1 cycle are matched against each candidate's set a cycle early, beside the arbiter, so the free-way pick in L1 starts from flops.
- The bank field selection is one-hot and kept as nets, so the field multiplexers are a single AND-OR a few gates from the flops, and the hit fields are an AND-OR of the way matches (a line has at most one valid way).

Placement of the new RTL with the flow of commit e79103c at four threads (``make place RESULTS=build/rtl_tracker THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Placement
     - r07
     - r09
   * - Setup WNS / TNS at SS
     - -61.6 ps / -0.64 ns
     - -6.3 ps / -0.012 ns
   * - Worst endpoint
     - ``gen_bank[0].u_bank.l1_valid[0]``
     - ``u_hazard_tracker.aged_hold[3]``, from ``u_mesh_receive.snoop_valid``
   * - Design area, utilization
     - 25,937 um2, 44%
     - 25,905 um2, 44%
   * - Spares
     - 212 groups, 2.19%
     - 204 groups, 2.11%

Paths from the DAT credit counter, which carry the credit-to-issue term that change (a) of B0 rewires, keep +224.5 ps of setup slack on this placement (``report_checks -from u_flit_packer.dat_credit*/CLK``, worst to ``u_flit_packer.dat_credit[1]``), against the 60 ps that B0 needs.

``signoff run --only design,bench`` on the new RTL: 15 of 15 items pass, with all eleven runs, 2.0 cycles per line each way and a read request latency of 5. ``make function`` in a fresh clone of commit 881a035 (``signoff run --only lock,design,bench,mutants -j 6``) then passed every check: the lock, the design, all eleven bench runs, and mutants at 96.7% (29 of 30) and 95% (19 of 20 control) in 1,221 s. Two survivors remain, each with its reason:

- 18, a compare of the last replay entry against the second insert port (``replay_queue.sv``, ``check_line_of``) stuck at 1. That entry is written from the second port only when the other seven are valid, and the replay queue then has no room, so no new lookup uses the result in that cycle.
- 100 (control), the issue-queue count of two sends in L2 (``hazard_tracker.sv``, line 821) stuck at 1. It over-counts how full the issue queue is and only admits fewer new lookups; every run passes with it, and the workload stays at 2.0 cycles per line.

The layout of r08 does not contain this change.
