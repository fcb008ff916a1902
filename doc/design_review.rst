Design review
=============

The plan of Zinnia-VRF was reviewed before design work by reviewers who had no part in it and read only the block requirements and the plan.
Each row below is a fault that they showed with a failing case, the fix now in the specification, and the test or run that covers it.
A second review of the plan gave the rows R1 to R4.
Bench runs are named as in design.json. A run marked "planned" has not been run on the current design yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Symbol FIFO credits taken at R1 deadlock the block at spreading factor 4: two dumps take all credits, the third is held at R1, the stall also holds the first two, and no credit returns. At spreading factor 8 the credit loop cuts the rate to 46 correlations per cycle.
     - serious
     - The full check is at the push side: occupancy plus the words in the result register and in the accumulator stage against a depth of 8. The FIFO drains during stalls and takes four words a cycle.
     - bench run ``fifo`` (spreading factors 2, 4 and 8 under random ``sym_tready``)
   * - DR2
     - The bank hold register loses a word in a stall of two cycles or more, because the held op re-reads the SRAM every stall cycle and overwrites the word of the op ahead.
     - serious
     - The registered stall flag masks the held op's chip enable. The hold register loads only after a pipeline read whose word R3 did not take, and keeps it until R3 takes it.
     - bench run ``stalls`` (back-to-back conflicts from both writers and long back-pressure)
   * - DR3
     - At spreading factor 256 a lane's chips fill both banks of its pair, so a streaming workload cannot double-buffer.
     - serious
     - The sustained workload streams into one half while the other is despread at spreading factor 128 per lane. Spreading factor 256 is measured on preloaded samples across both halves. The specification states the number of codes needed for full rate (see R4).
     - bench run ``workload``, figure ``correlations_per_cycle``
   * - DR4
     - The sample writer and the ops are not coupled: with back-pressure the writer runs into the half still being read, and with sample gaps the ops read stale rows.
     - serious
     - Each half has a filled bit and a released bit. The writer does not enter a half that is not released. An op with ``wait_next`` holds the next op at the op port until the named half is filled (see R1).
     - bench run ``halves``
   * - DR5
     - A command toggle fires again after a reset of one domain alone.
     - serious
     - While either reset is asserted, the core copy of each toggle follows the configuration side without acting. A command in flight at a reset is dropped.
     - bench runs ``reset_core`` and ``reset_cfg``
   * - DR6
     - Ports accept a transfer at the edge where the reset clears the logic behind them.
     - moderate
     - Every ready and valid output is gated with the earliest registered copy of its reset. The AXI4-Lite master must be idle when ``cfg_rst_n`` alone is asserted.
     - bench runs ``reset_core`` and ``reset_cfg``
   * - DR7
     - A registered ``sym_tready`` pops a word that was not taken, or sends one twice.
     - moderate
     - ``sym_tready``, ``axil_bready`` and ``axil_rready`` drive their output register's load enable directly, within the port budget.
     - bench run ``ready``; port timing at sign-off (planned)
   * - DR8
     - Two writers can take turns against one held op, so its wait is unbounded.
     - minor
     - Every writer yields to an op that was held in the previous cycle.
     - bench run ``stalls`` (no op held twice for a bank conflict)
   * - DR9
     - A dump to the banks and a later gather of that row have no safe distance.
     - moderate
     - The write-back has priority over the sample writer and writes at the edge after its op enters the result register. A written word is read by ops five and more after the writer.
     - bench run ``gather`` (reads four and five ops after the write)
   * - DR10
     - With fewer than eight lanes, chips beyond twice the lane count are never used.
     - moderate
     - The despread op has a chip-group field. Eight lanes are built (see R3), so the field is 0.
     - bench run ``workload`` at eight lanes
   * - DR11
     - A model copied from the platform's other SRAM models ORs each write into the old word.
     - minor
     - The project's own ``fakeram7_64x256`` model overwrites, and drives ``rd_out`` only in the cycle after a read.
     - every bench run; gate-level runs at sign-off (planned)
   * - DR12
     - An outline sized from the first synthesis reaches 58% once scan flops and taps are in.
     - moderate
     - The outline is derived from the scan-swapped cell area plus taps and SRAMs at 56%.
     - floorplan check in CI
   * - DR13
     - An SRAM clock lead of 60 ps set at SS shrinks to about 33 ps at FF and leaves no hold margin at the SRAM inputs.
     - moderate
     - The lead is at least 60 ps at FF, about 110 ps at SS.
     - lead measured after the clock tree, 74.5 to 85.4 ps at FF (run ``route-1``); hold at FF at sign-off (planned)
   * - DR14
     - The cell estimate leaves out hold buffers for shift, the clock tree and repair cells.
     - minor
     - The plan counts about 55,000 placed cells at eight lanes, and the sizing compares placed cells with the requirement.
     - cell count at the first placement
   * - R1
     - An op with a wait flag on itself is accepted, because ``op_ready`` is a flop, and then waits in the op port for the half. It reaches its accumulator long after 7 cycles with no stall.
     - serious
     - The flag is carried by the preceding op (``wait_next``), so ``op_ready`` is low before the waiting op is offered.
     - bench run ``halves``
   * - R2
     - The released bit set at decode lets the writer overwrite a row that the releasing op has not read yet, when that op is held by a conflict.
     - serious
     - The released bit is set at the edge of the releasing op's SRAM read, after any stall.
     - bench run ``halves`` (release of row 0 after a wrap with a beat waiting for that bank)
   * - R3
     - Choosing the lane count by the cell estimate selects six lanes, which cannot reach the throughput goal of 64 correlations per cycle.
     - serious
     - Eight lanes are built. The size is an estimate in the requirements, and the cell count follows from eight lanes.
     - bench run ``workload``; cell count at placement
   * - R4
     - Four codes per sample take 256 op cycles per half, the same as the fill, which leaves no cycle for the hand-over between halves.
     - moderate
     - The specification states five codes as the minimum for full rate with streaming samples, and the workload uses five.
     - bench run ``workload``
