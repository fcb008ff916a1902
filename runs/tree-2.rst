Clock tree of the third pass
============================

The flow of commit ``e8e680c`` was run from synthesis to the clock tree in a build folder of its own, on 8 threads,
with every change made after ``final-3``: the SRAM clock lead trim and the HB delay cells of ``tree-1``, M5 straps
every 7.2 um, M7 straps in place of the stacks from M5 to M8, and port-register buffers that drive at most 8
neighbouring registers each. Its stage report (flow/report_stage.tcl, placement parasitics) ran in mode ``func`` at SS and FF
and at TT, and not in ``shift``. Global route was not run.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - final-3
     - tree-2
   * - Cells
     - 103,126
     - 99,076
   * - SRAM clock lead at FF
     - 65.3 to 93.4 ps
     - 71.9 to 78.1 ps
   * - Port-register buffers
     - 41, up to 32 registers each
     - 123, up to 8 registers each
   * - core_clk port registers from the mean at SS
     - 31.7 ps
     - 39.7 ps (40.5 ps in the stage report, 957 registers)
   * - Setup at SS (func)
     -
     - +16.6 ps
   * - Hold at FF (func)
     -
     - -10.7 ps at 92 endpoints, from ``smp_tdata`` into the sample writer's port registers
   * - core_clk insertion at SS, 13,448 registers
     -
     - 368.6 to 488.2 ps, skew 119.7 ps

The hold misses at FF are on the sample port, whose capture registers the port-register buffers delay. They are left
to the repair after global route, which now works to a 12 ps margin. At TT setup is +151.1 ps and hold -8.6 ps at 36
endpoints (from ``scan_in[2]``), and core_clk reaches its registers between 274.3 and 358.6 ps. The clock-pin slew at
TT, which the port-register buffers of ``final-3`` broke, was still being computed when the session ended, so the fan-out
limit is not yet shown to mend it.
