r01: trial synthesis and replay-queue depth
===========================================

We synthesized the first full RTL (commit 627daac) with flow/synth.tcl at three replay-queue depths to choose ``REPLAY_DEPTH``. The netlists were mapped to ASAP7 LVT, RVT and SLVT cells at SS with the macros as black boxes.

.. list-table::
   :header-rows: 1

   * - REPLAY_DEPTH
     - Generic cells
     - Mapped cells
     - Area with macros (um2)
   * - 8
     - 66,847
     - 94,825
     - 23,169
   * - 16
     - 72,469
     - 99,861
     - 23,790
   * - 32
     - 85,921
     - 110,909
     - 25,221

Each replay entry costs about 600 to 700 mapped cells, most of it the line-address compare against every retire and every new request.

Every depth is about twice the planned 50,000 cells, so we took depth 8, the one nearest the estimate (commit 63cca16). The ten bench runs pass at depth 8 with 2.0 cycles per line each way and a read request latency of 5 cycles. The block stays inside the sign-off size bar (1.5 times the limits' 100,000 cells).

The excess over the estimate is flip-flops: about 19,500 at depth 8. The largest groups are the receive buffers (eight 256-bit data flits), the two-entry skid buffers of W (576 bits each), the 512-bit R and merge registers, the tracker's 1,024 valid bits and its 256-entry map from transaction ID to bank, set and way, and the per-slot state of the write buffer and the merger. Standard-cell area after synthesis is about 12,900 um2 against the 7,500 um2 of the plan, so the outline derived from it is larger than the first estimate (see r02).
