Clock tree and global route, first run
=======================================

The placement was redone after the flow constraints gained a setup multicycle of 10 core_clk cycles from ``scan_en``
(5 of cfg_clk). ``scan_en`` is held at 0 in ``func`` and changes only in ``shift``, where both clocks run at 10 ns,
so the flow no longer buffers the ``scan_en`` tree for 1 GHz. The placed design has 90,256 cells,
56.12% utilization and 6.88% SLVT cells (``make design-figures``).

The tree is built by flow/cts.tcl. The SRAM clock pins are taken off the net before the tree is built and hung back
on a tree net that arrives ahead of the SRAM's input registers. cfg_clk is then delayed by 20 ``BUFx2`` balance
buffers at its root until its mean arrival at SS equals core_clk's (418.5 and 418.6 ps), so the registers that cross
see the same clock. The trial with the platform's settings had stopped in legalization because tree buffers that
fell on an SRAM flush with the core edge were pushed to that edge, out of reach of every row. They are now moved to
the SRAM's inner edge before legalization.

.. code-block:: text

   cts: g_tile\[3\].u_tile.u_bank_odd.u_sram.u_macro on clknet_2_3_0_core_clk, clock lead 74.5 ps at BC
   clock core_clk WC  13447 registers  insertion  383.8 to  509.1 ps, mean  460.2 ps, skew 125.4 ps
   clock core_clk BC  13447 registers  insertion  225.2 to  303.3 ps, mean  277.0 ps, skew  78.2 ps
   clock cfg_clk  WC     75 registers  insertion  441.8 to  445.2 ps, mean  443.4 ps, skew   3.4 ps

Hanging the SRAMs straight on tree nets gave leads of -117 to +56 ps, so each SRAM now has its own ``BUFx12f``
beside its clock pin, fed from a tree net high enough for 70 ps at FF. The lead at FF, on placement parasitics after
the tree, is 74.5 to 85.4 ps over the eight banks, above the 60 ps that the SRAM hold needs. The lead at SS and on
global-route wiring was not measured.

Hold repair after the tree first ran with a 15 ps margin, which put 12,631 endpoints under repair. With 3 ps it
repaired 6,043 endpoints with 11,725 hold buffers (3.4% more area), about twice the plan's allowance for all repair
cells. The design grew to 104,368 cells (59.18%) after the tree and 105,378 (59.36%) after global route.
cfg_clk, balanced to core_clk on the placement estimate, arrives 17 ps behind it at SS and 30 ps at FF after global route.

Global route used 24.6% of the resources with no overflow on any layer (M2 37.3%, M3 33.3%, M4 32.1%,
M5 15.0%, M6 21.2%, M7 6.5%). Timing repair after global route inserted 991 more hold buffers, and the antenna
check found no violation. Figures in ``func`` with the constraints read again:

.. list-table::
   :header-rows: 1

   * - Check
     - core_clk
     - cfg_clk
   * - Setup at SS
     - +14.6 ps
     - +344.2 ps
   * - Hold at FF
     - -6.5 ps, 168 endpoints (sample inputs to the writer's buffer)
     - +2.6 ps

The core_clk skew (125 ps at SS) and the 168 hold misses left at FF (the worst from an ``smp_tdata`` input to the
writer's second buffer entry) have not been analysed yet.

Detailed routing was started from the global route on 8 threads. The first attempt was stopped at 20% of its first
pass (no violation so far, 22 GB) when the shell that ran it ended, and a second attempt was started from the same
database. Shift-mode timing, clock-pin slew at typical, the spread of port registers against
the mean arrival, fill, GDS and extracted timing are not yet run.

The picture (route-1.png) shows the cells after global route, without wires.

A second rehearsal of ``bash .ci/run`` from a fresh clone, at commit ``a07ec52`` (the flow constraints with the
``scan_en`` multicycle), passed all nine steps in 40 minutes and gave the same placed design (90,256 cells, 6.88% SLVT).
