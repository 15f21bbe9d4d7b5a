r06: RTL restructured for the clock
===================================

r02, r04 and r05 showed that logic depth in the RTL, not wire, set the worst paths: the splitter, the AXI port, the merger, the tracker, the write buffer and the receive buffers all had paths of 20 to 27 levels. We restructured the RTL unit by unit, measuring each step on the synthesized netlist at SS with ideal clocks, no wire load and a balanced buffer tree on every net of more than 12 loads (the raw netlist leaves high-fanout flop outputs unbuffered).

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before
     - After
   * - WNS / TNS
     - -296.7 ps / -822.6 ns
     - +105.2 ps / 0
   * - Worst path
     - ``u_mesh_receive.snp_head`` to ``u_burst_splitter.line_beats_left``, 27 levels
     - ``u_flit_packer.write_head`` to ``dat_credit``, 19 levels
   * - Endpoints over 14 levels (worst 4,000)
     - 3,984
     - 76
   * - Credit to DAT issue (``write_data_credit_ok``)
     - +113 ps
     - +251 ps
   * - Area with macros / flip-flops
     - 23,024 um2 / 19,536
     - 23,540 um2 / 20,409

The main changes: the tracker's L0 arbiter starts from flops, bank SRAMs are enabled from candidate targets rather than grants, valid bits are read in L0 with the retires of the L1 cycle applied through a mask, and allocations enter the issue queue from L2 registers; the replay queue registers its oldest woken entry and its line checks a cycle ahead; the splitter has two-entry read and write candidate queues, decodes AW into registers before its walk and counts beats minus one; the write buffer, merger and receive buffers register slot availability, completion flags and buffer heads. Port behaviour is unchanged. Some internal responses take a cycle or two longer (a retire takes effect two cycles after its event, replays start at most every other cycle), which the specification now states.

Then ``make ci-flow THREADS=6`` ran in a fresh clone of commit e1f4ebf (the new RTL with the flow of commit 48c793e):

.. code-block:: text

   Core sizing: 12792 um2 of cells after synthesis, 15351 um2 with 20% growth, 307 um2 of spares, 287 um2 of taps, 11000 um2 of macros
   Core sizing: 484.27 x 120.96 um (58578 um2) for 46% utilization
   Design area 26013 um^2 44% utilization.
   worst slack max -172.0
   tns max -4086.8
   All checks passed on build/mesh_bridge/3_place.odb
   PASS utilization: 44.4% of the core, target 46%
   PASS spare area: 2.14% of cell area in 212 groups
   PASS spare distance: farthest cell _107195_ at 15.7 um from a spare group, limit 25 um

The function checks passed on the same RTL: ten bench runs (2.0 cycles per line each way, read request latency 5), mutants 86.7% (26 of 30) and 90% (18 of 20).

.. list-table::
   :header-rows: 1

   * - Placed, SS, ideal clocks
     - r05 (old RTL)
     - r06 (new RTL)
   * - WNS
     - -500 ps
     - -172 ps
   * - TNS
     - -2,865 ns
     - -4.09 ns

What failed or went unchecked:

- Setup at placement still misses the -47 ps bound by 125 ps. The paths were not reported in this run. In a placement of the previous RTL revision (one step before the last, with the same tracker), all 22 failing endpoints were in the hazard tracker, most starting at the tracker SRAMs, which the early SRAM clock planned at the tree (about 90 ps at SS) will help. The L1 SRAM-to-SRAM chip-enable path and the L0 paths into the valid-bit registers are not helped by it.
- The global placement of commit 48c793e carries a net reweighting option that made slack worse in a trial on the old RTL (-621 ps against -467 ps with the default). It was not removed before this run.
- The handling of a duplicate response or data flit for a live transaction (checked on arrival in the receive buffers) was reasoned case by case but has no bench case.
- Survivors of the new mutant draw: 2, 3, 9, 18 and control 100, 101 (``build/signoff/function/mutants/mutants.csv`` of that run).
