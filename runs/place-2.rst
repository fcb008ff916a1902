Placement, second run
=====================

The outline is 249.696 x 177.120 um (1.41:1, 56.00% at the floorplan with scan flops and taps in).
Routability-driven global placement was switched off after a comparison on the same floorplan.

.. list-table::
   :header-rows: 1

   * - ``GPL_ROUTABILITY_DRIVEN``
     - Global placement
     - Functional WNS core_clk
     - Global-route overflow
   * - 1
     - 936 s
     - +68.9 ps
     - 0
   * - 0
     - 606 s
     - +54.7 ps
     - 0

.. code-block:: text

   placed cells        90331 (13522 flops, 15181 buffers and inverters, 6.9% SLVT), 5316 taps
   cell area           12226.4 um2, taps 155.0 um2, SRAMs 12448.8 um2
   utilization         56.14% of 249.7 x 177.1 um
   setup WC core_clk  worst     56.5 ps  with scan_en at 0
   setup WC cfg_clk   worst    403.2 ps  with scan_en at 0
   hold  BC core_clk  worst     -8.4 ps  total     -359.5 ps  failing endpoints 297

The worst functional paths by group, at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Path
   * - R1 cycle
     - +140.0 ps
     - op port head to a map register
   * - R1 to tile transport
     - +416.8 ps
     - ``r1_half`` to a tile's R2 row
   * - Accumulate
     - +249.8 ps
     - ``clear_r4`` to a lane accumulator, through a buffer tree of fanout 90
   * - SRAM read
     - +549.7 ps
     - ``rd_out`` to the engine sample register
   * - Ports
     - +56.5 ps
     - ``sym_tready`` to the FIFO count, about ten levels after the 450 ps outside
   * - Clock-gate enable
     - +159.0 ps
     - issue to the sample writer's head gate
   * - Other
     - +74.7 ps
     - FIFO-full flag to the sample writer's beat enables, fanout 50 to 70 per buffer level

The three budgets that the plan's review called tight (R1 cycle, accumulate, channel mouth) all have margin.
Global routing of the placed design shows no overflow, with the highest usage on M2 (35.1%) and 3.4% on M7.
With the flow constraints, where ``scan_en`` is free and timed at 1 GHz, core_clk misses by 62.5 ps on 2,344
endpoints, all from ``scan_en``. Sign-off holds ``scan_en`` at 0 in ``func`` and times ``shift`` at 10 ns.

Checks on this run: ``make ci-place`` (4 flow and 1 shift check passed), ``make floorplan-check`` (7 passed),
``make floorplan-check-cases`` (each bad case failed as intended), and
``signoff run signoff/zinnia_vrf.toml --early`` on the placed database (lock, placement, exceptions, constrained and sdc passed).
The scan shift simulation flushed a pattern through all 16 chains (14 of 897 flops, one of 889 and the cfg_clk chain of 75),
and the four-state reset simulation found no unknown control output on the RTL or the placed netlist.

A clock-tree trial with the platform's settings stopped in legalization (``DPL-0036`` on a ``BUFx24`` buffer of
tile 0's beat clock). The macro tree of core_clk had 195 sinks (SRAMs and clock gates). The clock tree is the next stage.

A rehearsal of ``bash .ci/run`` in a fresh clone of commit ``7f69677``, with an empty home folder, passed all nine
steps in 41 minutes (function checks 192 s, flow through placement 1,496 s) and gave the same placed design:
90,331 cells, 6.87% SLVT, 56.00% utilization at the start.
