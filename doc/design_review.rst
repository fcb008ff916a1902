Design review
=============

The plan of Zinnia-VRF was reviewed before design work against the block requirements.
Each row gives a fault shown by a failing case, the fix now in the specification, and the test or run that shows the fix.
Rows R1 to R4 come from a second review of the plan.
Bench runs are the ``+test`` runs of tb/zvrf_tb.sv that design.json lists. Quoted text is a message or report line of the test named.
Make targets are those of the Makefile, and sign-off checks are named as ``signoff help checks`` lists them.
Sign-off results on the final layout are those of run ``final-10`` (commit ``b47ccb5``) unless a row names another; the release run ``final-11`` gave the same.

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
     - Bench run ``fifo`` dumps at spreading factors 2, 4 and 8 under random ``sym_tready``, then holds ``sym_tready`` low for 120 cycles and gives it in short bursts. The bench model stalls by the push-side rule, and ``sym_tvalid`` and every symbol word are compared with it each cycle. STATUS gives the FIFO count when full and when drained. A deadlock ends the run at the watchdog.
   * - DR2
     - The bank hold register loses a word in a stall of two cycles or more, because the held op re-reads the SRAM every stall cycle and overwrites the word of the op ahead.
     - serious
     - The registered stall flag masks the held op's chip enable. The hold register loads only after a pipeline read whose word R3 did not take, and keeps it until R3 takes it.
     - Bench run ``stalls`` makes back-to-back conflicts from the sample writer and the write-back, and has back-pressure phases with ``sym_tready`` at 15%. A lost or repeated word shows as a ``sym_tdata`` mismatch. The run fails with fewer than 100 conflict or 100 full-FIFO stall cycles.
   * - DR3
     - At spreading factor 256 a lane's chips fill both banks of its pair, so a streaming workload cannot double-buffer.
     - serious
     - The sustained workload streams into one half while the other is despread at spreading factor 128 per lane. Spreading factor 256 is measured on preloaded samples across both halves. The specification states the number of codes needed for full rate (see R4).
     - Bench run ``workload`` prints ``FIGURE correlations_per_cycle``, and sign-off check ``goals`` (``bench_correlations_per_cycle``, at least 64.0) judges it. The RTL gives 64.000.
   * - DR4
     - The sample writer and the ops are not coupled: with back-pressure the writer runs into the half still being read, and with sample gaps the ops read stale rows.
     - serious
     - Each half has a filled bit and a released bit. The writer does not enter a half that is not released. An op with ``wait_next`` holds the next op at the op port until the named half holds a fill that no op taken so far has released (see R1). The op port counts a fill as released from the acceptance of a ``DESPREAD`` with ``release`` for its half, because the filled bit stays set until beat 0 of the next fill and the release read comes later (first ECO patch of eco/, on the frozen RTL). A release accepted at or before the edge at which a ``RESTART`` acts releases no fill, because its read can come after beat 0 of the next fill of its half (second ECO patch).
     - Bench run ``halves``, with sample gaps and symbol back-pressure. It fails on "smp_tready is 1 although half N is not released", "beat 0 accepted into half N, which is not released", "op_ready is 1 while the op port waits for half N to be filled" and an op that reads a row never written. Bench run ``test=wait_refill,wait_release,restart_release``: ping-pong over both halves with the sample source paused 2000 cycles at a half boundary, every symbol word compared with the despread of the fill that was waited for, and releases in flight, an op that releases the half it waits for, and waits taken at the edge of beat 0 and of the filled bit. On the frozen RTL it fails with "core cycle 608: op_ready is 1 while the op port waits for half 0 to be filled", and sign-off check ``faults`` plants that behaviour (tests/cases/wait_on_released_fill.patch) and sees the run fail. Test ``restart_release`` in the same run holds releases of both halves across a ``RESTART`` with a full symbol FIFO, and takes a release two edges before and at the edge at which a ``RESTART`` acts without a stall. Every symbol word of five passes over the next fill must be its despread, and its successor must wait for the fifth pass's release read. With the first patch alone it fails with "core cycle 5606: releases held by a full FIFO, taken before a RESTART and read during fill C: STATUS 0000400c, expected 00004008", and ``faults`` plants that behaviour (tests/cases/restart_release_counted.patch).
   * - DR5
     - A command toggle fires again after a reset of one domain alone.
     - serious
     - While either reset is asserted, the core copy of each toggle follows the configuration side without acting. A command in flight at a reset is dropped: the core acts one edge after it sees the toggle change, and the early copies of both resets mask the command at both edges.
     - Bench runs ``reset_cfg`` and ``reset_core``, with both toggles at 1 before the resets. In ``reset_cfg`` an illegal op is flagged first, so a replayed CLEAR_ERR or RESTART fails the STATUS check "after configuration resets". In ``reset_core`` a replayed RESTART moves the sample writer and fails the symbol word compare. A replayed CLEAR_ERR after a core reset cannot be seen at the ports, because the core reset clears the error flag as well. For the dropped command, ``reset_cfg`` flags an illegal op, writes CLEAR_ERR and asserts ``cfg_rst_n`` so that it is first sampled one ``cfg_clk`` cycle (two ``core_clk`` cycles) after the write is taken. ILLEGAL_OP must still be set, else the run fails with "CLEAR_ERR written one cfg_clk cycle before a configuration reset was not dropped". The check fails on the RTL of commit ``43ab482``, which acts on the command at the reset edge. For the core reset, bench run ``reset_core_command`` writes RESTART while beats stream into half 0, and ``core_rst_n`` is first sampled two ``core_clk`` cycles after the write is taken. The beat taken at the edge of the write is due in its bank at the reset edge, and a RESTART that acted before that edge would discard it. A gather reads the beat back after the reset, and the run fails with "RESTART written two core_clk cycles before a core reset was not dropped" unless it was kept. It fails so on a copy of the RTL patched with tests/cases/reset_core_command_restart_taken.patch, in which RESTART acts one edge after the write and neither reset masks it. A RESTART that acts at the reset edge itself, as in the RTL of commit ``43ab482``, passes this run, because it then discards only the beat taken one cycle before the reset, which the reset drops as well. CLEAR_ERR is not tested at a core reset, because the reset also clears ILLEGAL_OP.
   * - DR6
     - Ports accept a transfer at the edge where the reset clears the logic behind them.
     - moderate
     - Every ready and valid output is gated with the earliest registered copy of its reset. The AXI4-Lite master must be idle when ``cfg_rst_n`` alone is asserted.
     - Bench runs ``reset_core`` and ``reset_cfg``. They fail when ``op_ready``, ``smp_tready`` or ``sym_tvalid`` is not 0 during a core reset, and when an AXI4-Lite ready or valid is not 0 during a configuration reset. An op and a beat are offered at the core reset edge (``reset_core`` fails if none is taken there), and a read is offered during a configuration reset.
   * - DR7
     - A registered ``sym_tready`` pops a word that was not taken, or sends one twice.
     - moderate
     - ``sym_tready``, ``axil_bready`` and ``axil_rready`` drive their output register's load enable directly, within the port budget.
     - Bench run ``ready`` drives ``sym_tready`` (40%), ``axil_bready`` and ``axil_rready`` (35%) at random, and every symbol word and AXI4-Lite response is compared. Port budgets are judged by sign-off checks ``sdc`` and ``slack`` (mode ``func``) on the final layout. Both pass, with setup +18.1 ps at SS and hold +10.6 ps at FF.
   * - DR8
     - Two writers can take turns against one held op, so its wait is unbounded.
     - minor
     - Every writer yields to an op that was held in the previous cycle.
     - Bench run ``stalls``, with the hold check in every bench run. The bench model lets every writer yield to an op held in the previous cycle, so a writer that takes the bank instead fails the sample writer checks ("the sample writer took a third beat") or the symbol word compare. The hold check counts the consecutive stall cycles of each hold from the bench model's stall flag and from ``op_ready``, which is 0 outside a wait only after a stall cycle of the block. A stall cycle that the FIFO rule does not explain is taken as a bank conflict and must be the first cycle of its hold, else the run fails with "op held by a bank conflict in stall cycle N of its hold, bound 1". Each run reports its "longest hold" and the longest hold up to a bank-conflict stall, which is 1 in ``stalls``, and ``stalls`` fails with ``+stall_bound=0``. Holds for a full FIFO are not bounded, because they last as long as ``sym_tready`` stays low (more than 120 cycles in ``fifo``). ``op_ready`` shows a stall cycle only while an accepted op waits behind the held one in the op port, which is so for more than 90% of the held cycles in ``stalls`` and about half in ``halves``. An extra stall cycle of the block with no op waiting there is therefore found only by the symbol word compare, and the cause of a stall is never seen at the ports.
   * - DR9
     - A dump to the banks and a later gather of that row have no safe distance.
     - moderate
     - The write-back has priority over the sample writer and writes at the edge after its op enters the result register. A written word is read by ops five and more after the writer.
     - Bench run ``gather`` reads a gather to a bank back four, five and six ops later, and a despread dump four and five ops later, with op gaps and symbol back-pressure. The read words reach the symbol stream and are compared with the bench model.
   * - DR10
     - With fewer than eight lanes, chips beyond twice the lane count are never used.
     - moderate
     - The despread op has a chip-group field. Eight lanes are built (see R3), so the field is 0.
     - Bench runs ``workload`` and ``round`` at eight lanes, with the chip group at 0. Every despread result covers chips 0 to 15 of the word and is compared with the bench model, and in ``round`` with the Python model's vectors (tests/cases/round.hex).
   * - DR11
     - A model copied from the platform's other SRAM models ORs each write into the old word.
     - minor
     - The project's own ``fakeram7_64x256`` model overwrites, and drives ``rd_out`` only in the cycle after a read.
     - Every bench run uses tb/fakeram7_64x256.sv, and rows rewritten by later sample laps and write-backs are compared through the symbol stream. Sign-off check ``gatesim`` runs the bench on the synthesized and final netlists with the same model, named under ``[[macro]]`` in signoff/zinnia_vrf.toml, and passes.
   * - DR12
     - An outline sized from the first synthesis reaches 58% once scan flops and taps are in.
     - moderate
     - The outline is derived from the scan-swapped cell area plus taps and SRAMs at 56%.
     - ``make floorplan-check`` (scripts/check_floorplan.tcl) fails its line "utilization at start" unless the floorplan database, after scan replacement and taps, is within 1 point of 56% with an aspect of 1.35 to 1.45. Its line "flow settings" fails unless ``CORE_UTILIZATION`` is 56. ``make design-figures`` gives "CHECK start_utilization" within 0.5 points of 56%. Run ``place-2`` starts at 56.00%.
   * - DR13
     - An SRAM clock lead of 60 ps set at SS shrinks to about 33 ps at FF and leaves no hold margin at the SRAM inputs.
     - moderate
     - The lead is at least 60 ps at FF, about 110 ps at SS.
     - Line "SRAM clock lead" of ``make cts-report`` and ``make final-report`` (flow/report_stage.tcl), which has no bound. Hold at FF is judged by sign-off check ``slack`` (hold, fast corner, modes ``func`` and ``shift``) on the final layout. On run ``final-10``, ``make final-report`` gives leads of 70.1 to 86.8 ps at FF for all eight banks (116.4 to 161.6 ps at SS). Hold at FF passes (+11.0 ps).
   * - DR14
     - The cell estimate of the plan, about 55,000 placed cells at eight lanes, leaves out hold buffers for shift, the clock tree and repair cells.
     - minor
     - The planned size counts the synthesized cells and the cells that each stage of the flow adds (the specification, section Planned size), and the placed cells of the final layout are held to it.
     - ``make design-figures`` (scripts/design_figures.tcl) prints "FIGURE placed_cells" and "FIGURE placed_cell_ratio" against the specification's planned count, and each stage report has a line "placed cells". ``make signoff`` runs it on the final layout with ``CELL_TOLERANCE_PCT=10``, so "CHECK placed_cells" fails unless the placed cells are within the specification's tolerance of the planned count. ``make checks-cases`` runs it with the planned count at the requirements' 50,000, where it must fail. On run ``final-10``, "CHECK placed_cells" passes at 105,718 placed cells (-0.3% of the planned 106,000), and signoff/pending is empty. The requirements' estimate of about 50,000 is not met, which the release notes list.
   * - R1
     - An op with a wait flag on itself is accepted, because ``op_ready`` is a flop, and then waits in the op port for the half. It reaches its accumulator long after 7 cycles with no stall.
     - serious
     - The flag is carried by the preceding op (``wait_next``), so ``op_ready`` is low before the waiting op is offered.
     - Bench run ``halves`` sets ``wait_next`` on a half that fills slowly, with the ops behind it offered at once, and on a gather. It fails on "op_ready is 1 while the op port waits for half N to be filled", and the symbol words of the ops after the wait are compared each cycle with the bench model's timing.
   * - R2
     - The released bit set at decode lets the writer overwrite a row that the releasing op has not read yet, when that op is held by a conflict.
     - serious
     - The released bit is set at the edge of the releasing op's SRAM read, after any stall.
     - In bench run ``halves`` the releasing op reads row 0 of bank 0 after a pointer wrap while a full FIFO holds it, and beat 0 of half 0 waits. It fails on "the releasing op was not held at its read", on ``smp_tready`` or beat 0 before the release read, and on "a release and beat 0 of one half at one edge".
   * - R3
     - Choosing the lane count by the cell estimate selects six lanes, which cannot reach the throughput goal of 64 correlations per cycle.
     - serious
     - Eight lanes are built. The size is an estimate in the requirements, and the cell count follows from eight lanes.
     - Bench run ``workload`` with sign-off check ``goals`` (``bench_correlations_per_cycle``, at least 64.0), which only eight lanes reach. The cell count is given by ``make design-figures`` as in DR14, and sign-off check ``size`` holds the synthesized netlist to 1.5 times the planned 100,000 cells.
   * - R4
     - Four codes per sample take 256 op cycles per half, the same as the fill, which leaves no cycle for the hand-over between halves.
     - moderate
     - The specification states five codes as the minimum for full rate with streaming samples, and the workload uses five.
     - Bench run ``workload`` despreads each half with five codes at spreading factor 128 while samples stream, judged by sign-off check ``goals`` (``bench_correlations_per_cycle``, at least 64.0).
