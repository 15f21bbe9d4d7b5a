r02: first placement of the full RTL
====================================

The first global placement of the full RTL (commit 3a69cd9, replay depth 16) on the derived outline of 478 x 121 um, followed by repair_design, ended far from the clock:

.. code-block:: text

   Design area 25156 um^2 44% utilization.
   wns max -1711.59

The worst path started at the core reset synchronizer and reached the write buffer's per-slot burst ID flops:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage2
   Endpoint: u_write_buffer.burst_id[60][5]
        3    4.3   61.5   85.0   85.0 v u_core_reset_sync.stage2/QN (DFFASRHQNx1_ASAP7_75t_L)
        6    8.4   26.4   42.0  127.0 v load_slew3634/Y (BUFx4f_ASAP7_75t_L)
        ...  (40 buffers in series)
       10   11.1   23.0   31.4 1321.7 v wire3479/Y (BUFx6f_ASAP7_75t_L)
        ...  (20 levels of slot-allocate logic)
                            2602.7   data arrival time
                            -1711.6   slack (VIOLATED)

The synchronized reset was a single net of about 3,000 flip-flop loads spread over the whole strip. repair_design buffered it as a chain rather than a tree, and the chain alone took 1.3 ns.

Fix (commit e268103): each unit now takes its own registered copy of the core reset from a ``reset_buffer``, asserted at once with the synchronizer's output and released one edge later. Every copy is placed near its unit and drives a local tree. The bench still passes all ten runs.

With the reset fixed, the next worst paths are logic depth in the RTL: the replay queue's occupancy reaches the splitter's address multiplexers through about 18 levels, and the write buffer's slot arrays load from a deep allocate decode. Placed WNS after repair was -1.40 ns with the delay-oriented ABC script and -1.71 ns with the default one, so the RTL is being restructured before further layout work. That miss is listed in signoff/pending as ``placed_wns``.
