Global route of the third pass
==============================

The flow of commit ``e8e680c`` was taken on from the tree of ``tree-2`` (same build folder) through global route and
its repair, on 8 threads, in 52 minutes (``make grt``). The repair after global route works to a setup margin of 10 ps
and a hold margin of 12 ps at WC and BC, with the flow's constraints (``scan_en`` free). The stage report
(flow/report_stage.tcl, global-route parasitics) ran at TT only.

.. list-table::
   :header-rows: 1

   * - Figure after global route
     - final-3
     - route-3
     - route-4
   * - Cells
     - 105,042
     - 102,917
     - 102,929
   * - Hold buffers of the repair after global route
     -
     -
     - 3,652
   * - Overflow; M2 / M3 / M4 usage
     - 0; 44.2% / 39.5% / 40.6%
     - 0; 43.5% / 38.9% / 40.0%
     - 0; 43.1% / 38.7% / 39.1%
   * - Setup at WC / hold at BC, flow constraints (repair's last report)
     - +10.4 ps / +3.0 ps
     - +7.9 ps / +12.0 ps
     - +9.9 ps / +11.7 ps
   * - Setup / hold at TT, func
     -
     -
     - +166.6 ps / -1.6 ps at 13 endpoints (``op_data[55]`` into the op port's skid buffer)
   * - Clock-pin slew at TT
     - 96.3 ps at sign-off
     -
     - 51.5 ps (``u_gather.word[220]``)
   * - core_clk port registers from the mean at TT
     - 34.2 ps at sign-off
     -
     - 33.7 ps (957 registers)
   * - core_clk insertion at TT, 13,448 registers
     -
     -
     - 284.0 to 370.9 ps, skew 86.9 ps

The port-register buffers that drive at most 8 registers each bring the clock-pin slew at TT under the limit of 60 ps
on global-route parasitics; sign-off reads it on the extraction. The repair after global route works at WC and BC only,
so the hold miss at TT on the op port stands; the eco now repairs at TC as well (commit ``5463b08``).
