r03: mutant draw on the RTL and bench
=====================================

We ran ``signoff run signoff/mesh_bridge.toml --only lock,design,bench,mutants`` twice, on the bench of commit 18275e5 and on that of commit 6e7121b, which adds the cases of the Murphi counterexamples M2 and T1 to T7 at the ports.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 85%)
     - Control (bar 70%)
   * - 18275e5
     - 76.7% (23 of 30)
     - passed
   * - 6e7121b
     - 86.7% (26 of 30)
     - 95% (19 of 20)

The second run took 749 s on 6 cores. These mutants still survive, and each needs a better test:

- 3: a retire clears the valid bit of its way in every set of the bank, not only its own (``tracker_bank.sv``, ``valid_clear``). No run holds enough lines in one bank and way at once to see a neighbour lose its entry.
- 20: the allocate decode of bank 1 is inverted (``valid_set``). Spurious valid bits only show when a set fills, which the runs do not do in bank 1.
- 10: ``idle`` of ``axi_port`` stuck at 1. No run reads STATUS.IDLE while only an R beat or a B waits at the port.
- 21: one bit of the early snoop-taken mask of the tracker's arbiter stuck at 0.
- 99 (control): ``issue_hold`` of the packer stuck at 0. No run queues more than 16 requests while REQ credits are withheld.
