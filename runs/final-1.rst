First full pass to GDS
======================

The RTL of commit ``fa77da1`` (the command-drop fix) was taken from a clean build folder to GDS and through the whole
sign-off. Synthesis to the clock tree ran as ``make final`` on 7 threads at commit ``ec55f8e``, and stopped in the
repair after global route:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire19712
   [ERROR DPL-0036] Detailed placement failed.

``wire19712`` is a buffer that the flow's repair after global route put on the top core edge, over an SRAM, where no
row reaches. The flow has no hook between that repair and its legalization, so the repair now runs in
flow/grt_repair.tcl (``SKIP_INCREMENTAL_REPAIR``). It reads the functional constraints again, so that the port budgets
follow the routed tree, moves any cell that lies on an SRAM to the SRAM's inner edge, as the tree stage does, and
legalizes. A trial of the hook on the ``route-1`` database read -15.9 ps of hold at one endpoint after the last
legalization, where the repair had reached its 3 ps margin, so hold is repaired once more on the legalized wiring.
Global route was then run again at commit ``628daa5``.

Detailed routing was run outside ``make``, on 14 threads with ``DETAILED_ROUTE_END_ITERATION=0``, so that only its
first pass ran. The first pass of ``route-2`` had taken an hour on 8 threads and its second pass looked like several
hours more, which did not fit this session. The layout therefore keeps the violations of the first pass. The fill
step, final report and GDS were run with the flow's targets (``do-6_1_fill do-6_report do-gds``), without the eco
stage. Sign-off ran whole at commit ``dc1dd94``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Figures
   * - Synthesis
     - 90,672
     - 23,329.5 um2 with SRAMs
   * - Placement
     - 90,432
     - start utilization 56.03%, 56.14% placed, SLVT 5.07%
   * - Clock tree
     - 102,156
     - 6,315 hold buffers for 5,903 endpoints; cfg_clk balanced with 21 buffers (mean arrival at SS 426.2 and 435.4 ps);
       SRAM clock lead at FF 71.9 to 77.7 ps
   * - Global route
     - 
     - no overflow (M2 36.9%, M3 33.6%, M4 32.4%); 759 hold endpoints repaired with 740 buffers; setup +11.8 ps,
       hold +3.0 ps on global-route parasitics
   * - Detailed route, first pass
     - 102,925
     - 26,149 violations, 789,764 um of wire, 32 minutes, peak 36.2 GB; utilization 58.94%, SLVT 4.82%

The violations of the first pass are of the same kinds as in ``route-2``, on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    287      0    181      0     14      0      7      0
   EOL                  0      0   1149      0    285      0    155      0     18      0      1      0      1
   Metal Spacing      129      0    619      0   1111      0    435      0     71      0     84      0      1
   Recheck             32      0   5106      0   3093      0    774      0    163      0     54      0     13
   Short                0      2   2627    109    658     13    388     31     62     10     64      4      4
   eolKeepOut           0      0   6522      0   1082      0    709      0     75      0      3      0      3

Sign-off
--------

``signoff run signoff/zinnia_vrf.toml``, whole, on this layout, took 38 minutes and ended ``SIGNOFF FAIL`` with 21 checks
passed. The routing check finished last, after 37 minutes, slowed by the router's open violations.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass: 10 runs, 100% of 294 lines and 130 branches, mutants 30 of 30 and 19 of 20
   * - gatesim
     - pass: 20 of 20, every bench run on the synthesized and the final netlist
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, macros, grid, parasitics, corners, power, sdc, constrained, exceptions, goals
     - pass: 87.39 mW at TT on the workload (51.75 mW of it in the SRAMs); 64.000 correlations per cycle
   * - slack
     - fail: setup at SS -33.6 ps (6 endpoints, ``write_back_from_gather`` of tile 3 into ``wd_in`` of an SRAM of tile 0);
       hold -39.0 ps at SS, -27.0 ps at TT and -23.2 ps at FF (42 endpoints), the worst from ``scan_in[7]`` to a chain
       head, in both modes, and at FF also from the sample writer's beat registers into the tiles' (down to -8.8 ps); setup in ``func`` +171.5 ps at TT and +239.4 ps at FF; ``shift`` setup +5.45 ns
   * - electrical
     - fail: 169 pins over the 320 ps slew limit at SS, 103 at TT and 159 at FF, worst 358.7 ps at SS
   * - clocks
     - fail at SS only: 8 of 958 core_clk port registers over 50 ps from the mean arrival, worst 61.0 ps; clock-pin
       slew at TT 58.9 ps against 60; cfg_clk port registers within 1.7 ps of their mean
   * - ir
     - fail: VSS 3.16% (22.1 mV) at a clock leaf buffer in tile 0, VDD 2.88%
   * - routing, drc, lvs
     - fail: 15,842 router markers found again; 586 markers in 17 rules beyond a stock block's in 99 of 494 windows;
       1,860 shorts, VDD to VSS among them
   * - record
     - error: no row in runs/signoff.csv yet

The stage report of flow/report_stage.tcl on the final SPEF (``func``, SS and FF) agrees with sign-off on setup
(-33.6 ps, -131.3 ps, 6 endpoints) and reads hold at SS 4 ps worse (-43.1 ps). It splits the figures by clock:

.. code-block:: text

   setup WC cfg_clk   worst    549.5 ps  total        0.0 ps  failing endpoints 0
   hold  BC cfg_clk   worst      3.1 ps  total        0.0 ps  failing endpoints 0
   clock core_clk WC  13448 registers  insertion  340.5 to  460.2 ps, mean  397.0 ps, skew 119.7 ps
   clock core_clk BC  13448 registers  insertion  204.7 to  278.7 ps, mean  240.6 ps, skew  74.0 ps
   clock cfg_clk  WC     75 registers  insertion  437.4 to  440.2 ps, mean  438.5 ps, skew   2.8 ps
   clock cfg_clk  BC     75 registers  insertion  244.6 to  247.5 ps, mean  245.8 ps, skew   3.0 ps

The SRAM clock lead on the routed wiring, at least 60 ps at FF for every bank:

.. code-block:: text

   SRAM clock lead g_tile\[0\].u_tile.u_bank_even.u_sram.u_macro  WC  129.8 ps  BC   77.9 ps
   SRAM clock lead g_tile\[0\].u_tile.u_bank_odd.u_sram.u_macro  WC  130.7 ps  BC   78.8 ps
   SRAM clock lead g_tile\[1\].u_tile.u_bank_even.u_sram.u_macro  WC  138.3 ps  BC   78.3 ps
   SRAM clock lead g_tile\[1\].u_tile.u_bank_odd.u_sram.u_macro  WC  137.1 ps  BC   77.0 ps
   SRAM clock lead g_tile\[2\].u_tile.u_bank_even.u_sram.u_macro  WC  114.6 ps  BC   66.2 ps
   SRAM clock lead g_tile\[2\].u_tile.u_bank_odd.u_sram.u_macro  WC  115.5 ps  BC   67.2 ps
   SRAM clock lead g_tile\[3\].u_tile.u_bank_even.u_sram.u_macro  WC  132.6 ps  BC   74.5 ps
   SRAM clock lead g_tile\[3\].u_tile.u_bank_odd.u_sram.u_macro  WC  131.2 ps  BC   73.2 ps

No SRAM pin is among the ten worst hold paths of any corner on this layout.

cfg_clk, balanced to core_clk on placement parasitics, trails it by 41.5 ps at SS and 5.2 ps at FF on the routed
wiring. The shift-mode and TT runs of the stage report were not run.

The slack, slew and IR figures of a layout with open router violations are indicative only. Paths through the SRAMs
rest on their typical-only timing view and are estimates.

Eco
---

The eco stage (flow/eco.tcl, commit ``c41a493``) was then run on the routed database, on 14 threads with the same
iteration cap. Its own extraction read the same figures as sign-off (setup -33.6 ps, hold -39.7 ps, 6 and 43
endpoints), so the two agree. It added 832 cells and resized 3, and marked 1,654 nets for routing. Its detailed route
then stopped after ten minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[1\].u_tile.u_engine.g_lane\[7\].u_lane.accumulator_i\[17\]$_SDFF_PN0_/D does not have access point
   Error: eco.tcl, 107 DRT-1231

The pin belongs to a net that the eco did not touch. The known remedy is to destroy the wires of such nets as well and
route again, or to destroy every wire and keep the guides. The eco now does the second when its route stops with
DRT-1231 (commit ``20536aa``). A second attempt with that fallback met the same error after ten minutes and went on to
route every signal net again on its guides, with the first-pass cap (about 50 minutes on 14 threads). Its own
extraction, with the rules that sign-off uses and which agreed with sign-off before the eco, then reads:

.. code-block:: text

   eco: routed setup -33.6 ps, hold -39.7 ps, 6 setup and 43 hold endpoints failing, 190 slew violations
   eco: 832 new cells, 3 changed, 1654 nets to route again
   eco: DRT-1231; every signal net is routed again
   eco: after the eco setup -23.1 ps, hold 1.6 ps, 6 setup and 0 hold endpoints failing, 5 slew violations
   [INFO DRT-0199]   Number of violations = 26410.

So the eco repairs hold and nearly all of the slew misses, and takes 10 ps off the setup miss into the SRAM write
port, which sizing alone cannot close. Sign-off was not run on the eco's result in this session, so the figures of the
tables above, and of signoff/pending, remain those of the layout without the eco.

Not run or not checked
----------------------

- Detailed routing beyond its first pass, and therefore a clean layout.
- Sign-off on the eco's result, and the stage reports in ``shift`` and at TT.
- The views of ``make views`` were written for this layout (LEF, SPEF, both SDCs, SS and FF Liberty, GDS and netlist)
  but were not read by any other tool. The Liberty models carry no timing derate.
- ``make signoff`` as one command: its steps were run one by one, because the route, eco and final stages were run
  by hand as described.

Where the router's violations are
---------------------------------

The first pass's markers (5_route_drc.rpt), counted in a grid of 25.4 x 30.2 um regions, with the die's south edge at
the bottom. The SRAMs (33.25 x 46.8 um) stand at x 35.5 to 68.8 and 93.8 to 127.0 (tiles 0 and 2), and 127.0 to
160.3 and 185.3 to 218.5 (tiles 1 and 3), in rows at y 2.2 to 49.0 and 132.5 to 179.3, with their pins facing the
channels at x 68.8 to 93.8 and 160.3 to 185.3. 61% of the markers are on M2.

.. code-block:: text

   y 151    134     0   163   489     2     4   522   144     0     0
   y 121     73     0   710  1259   151   177   859   523   100    10
   y  91    340   563   711   726   599   935   827   677   821   202
   y  60    976  1049   530   649   723   982   993   854   834   218
   y  30    165    68   314   927   264   232   854   372   299   212
   y   0    311    47   522  1078     0     0   736   190     3    26
   x:         0    25    51    76   102   127   152   178   203   229

The densest regions are the two pin channels, where each bank's
256-bit write and read buses meet its logic, and the middle band between the SRAM rows. A wider pin channel, a lower
placement density there, or a routability-driven placement are the next things to judge at global route, with a layer
adjustment that reflects the M2 crowding.
