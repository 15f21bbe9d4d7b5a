r07: first clock tree on the real design
=========================================

The placement of commit 2c1bbfe (RTL of e1f4ebf, global placement without the net reweighting of r06) gave a setup WNS of -61.6 ps and a TNS of -0.64 ns at SS on ideal clocks, against -172 ps and -4.09 ns in r06. The same placement came out bit for bit again in a worktree of commit 6e56f8b at eight threads, so the clock-tree trials below ran on it directly.

.. code-block:: text

   Spares: 212 groups (132 on a 22.7 um grid, 80 dense), 315 um2, 2.19% of 14407 um2 of cells
   Design area 25937 um^2 44% utilization.
   worst slack max -61.6
   tns max -637.5
   u_hazard_tracker.gen_bank[0].u_bank.l1_valid[0]/D (SDFHx1_ASAP7_75t_L)  890.94  952.54  -61.59 (VIOLATED)

The feed, spine and tap balance worked from the first trial: the eight taps came within 14 ps of each other at SS. The clock gates and the SRAM clocks did not. The first script hung each of the 1,584 leaf gates (301 gates and their local copies) on whichever tree net nearby gave the right arrival, with at most four gates a net. Once the nets near the dense gate groups of the AXI port and the receive buffers were taken, the search went further out: 806 gates ended more than 40 um from the buffer that drove them, the furthest 216 um, and their registers came up to 200 ps late. Moving late gates one level up their own branch overloaded the parent nets (95 loads and 195 ps of slew on one), and limiting that to four gates a net left gates 88 ps late, because a gate costs about 80 ps at SS. The run that was kept lists the net below each gate with the tap nets, so that the tree builder balances each gated branch against the ungated registers, and hangs each SRAM clock buffer on the branch of its nearest leaf at the level that gives the lead at FF, with two correction rounds.

Clock report (``scripts/clock_report.tcl``) on each trial's database, ``clk`` only (``reg_clk`` was 4.4 ps from its mean at worst in all of them):

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion at SS, min / mean / max (ps)
     - Worst port register from the mean, SS / FF (ps)
     - Registers over 60 ps slew at TT
     - SRAM clock lead at FF (ps)
     - Hold buffers added at the tree
   * - Gates hung on nearby nets
     - 427 / 575 / 760
     - 179 / 142
     - 207
     - -172 to 62
     - 846, hold WNS -133 ps left
   * - Gates as sinks, moved up without limit
     - 488 / 551 / 726
     - 172 / 124
     - 219
     - -3 to 55
     - 13,400
   * - Moved up, four a net
     - 488 / 551 / 654
     - 100 / 63
     - 103
     - 10 to 61
     - 12,139
   * - Gated branches balanced by the tree builder (kept)
     - 490 / 562 / 671
     - 107 / 59
     - 2 (60.5 ps worst)
     - 18 to 69
     - 606

The kept tree met setup at SS after repair (WNS +10 ps on estimated wires, a clock-gate enable in the tracker) and left a hold miss of -72 ps at FF on the ``mesh_dat_rx_data`` input registers, which are gated and sit about 60 ps after the mean at FF. Port registers stay outside the 47 ps window of finding R7 at both corners; the latest are gated registers in the splitter and the receive buffers. The repair after the tree also met a 4.5 ns slew on the scan-enable branch net, because the functional constraints hold ``scan_en`` at 0 and repair leaves a constant net alone. Routing now frees ``scan_en`` before its repair, as placement does.

The placement picture (``r07_placement.png``) shows the east quarter of the core nearly empty between its write-buffer and merger columns, while the logic between the west columns and around the tracker is dense. The cells follow their connections to the west and middle, so the outline at freeze should be judged with this picture, not from utilization alone.

A trial with ICGx3 copies was stopped unread once the kept tree met the slew limit with ICGx2.

Not done here: the port-register window, the hold miss on the input registers and the scan-enable slew remain open for the routed database (run r08).
