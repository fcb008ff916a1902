Third full pass
===============

The RTL of commit ``fa77da1`` was taken to GDS with every change made after ``final-3``: the SRAM clock lead trim and
the HB delay cells for hold repair (``tree-1``), M5 straps every 7.2 um, M7 straps that join M6 to M8 in place of the
grid's stacks from M5 to M8, port-register buffers that drive at most 8 registers each, and hold repaired to 12 ps
after global route. Synthesis to the clock tree ran in one checkout of commit ``e8e680c`` on 8 threads (``tree-2``),
global route on 8 threads (``route-4``) and the detailed route on 14, in the same checkout and build folder. The
eco (commit ``5463b08``, 14 threads), its hold round (commit ``8256c96``, 14 threads), ``final``, ``views`` and
``signoff`` ran in the same build folder from later checkouts whose earlier stages have the same inputs, so the
content-hashed stamps of those stages stood.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Figures
   * - Placement
     - 90,510
     - start utilization 56.03%
   * - Clock tree
     - 99,076
     - 123 port-register buffers (at most 8 registers each); SRAM clock lead at FF 71.9 to 78.1 ps (``tree-2``)
   * - Global route
     - 102,929
     - no overflow (M2 43.1%, M3 38.7%, M4 39.1%); 3,652 hold buffers; setup +9.9 ps at WC, hold +11.7 ps at BC on
       global-route parasitics; at TT hold -1.6 ps at 13 endpoints and clock-pin slew 51.5 ps (``route-4``)
   * - Detailed route
     - FILL
     - 0 violations after seven iterations (22,379, 2,214, 1,113, 25, 1, 1, 0), 66 minutes in the router, 72 for the
       stage, peak 40.8 GB
   * - Eco
     - 103,108
     - on its own extraction at WC, BC and TC: setup +3.7 ps, hold -28.7 ps at WC, -27.3 ps at BC, -26.0 ps at TT
       (11 endpoints), 12 slew misses before; 179 cells added (15 slew buffers, the rest hold buffers to 10 ps), one
       cell changed for setup; every signal net routed again, 0 violations after seven iterations (22,892 to 0),
       808,903 um of wire, 65 minutes in the router, peak 40.2 GB; no antenna violation. After: setup +23.5 ps,
       hold +13.4 ps at WC, -11.3 ps at BC (2 endpoints), +1.4 ps at TC

The eco's hold repair worked to 10 ps at every corner on placement estimates for the nets it changed, and its full
route moved the clock wires as well. The scan-chain heads in tile 3's even bank, the worst of them at -28.7 ps
before the eco, came out at -11.3 ps (``hold_word[6]``, fed from ``scan_in[10]``) and -6.5 ps (``hold_word[3]``) at
BC after it.

Sign-off of the eco result
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran ``make final``, ``make views``, ``signoff run signoff/zinnia_vrf.toml --record``
whole, the own checks and the views check as one command, about 40 minutes in all. It read the pending rows of
``final-3``, so ``drc``, ``ir`` and ``clocks`` failed only because nothing failed under their rows any more, and the
run ended ``SIGNOFF FAIL`` with 24 checks passed and ``slack`` open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass: 100% of lines and branches, mutants 30 of 30 and 19 of 20, 20 of 20 netlist runs
   * - placement, macros, grid, parasitics, corners, power, electrical, sdc, constrained, exceptions, goals, routing, lvs
     - pass: 86.98 mW at TT on the workload (51.97 mW of it in the SRAMs); 64 correlations per cycle; no pin over a slew
       or capacitance limit, worst slew 311.9 ps at FF; 0 violations, opens and shorts, 808,904 um of wire, 989,552
       vias; 0 wires missing from the GDS
   * - slack
     - open: setup +23.5 ps at SS (gather write-back of tile 3 into ``wd_in`` of an SRAM of tile 1), +167.6 ps at TT,
       +233.0 ps at FF; hold -10.9 ps at FF at 2 endpoints in each mode (from ``scan_in[10]`` to the scan input of
       ``g_tile[3].u_tile.u_bank_even.hold_word[6]``, 17.0 ps in all), +13.4 ps at SS, +1.2 ps at TT; ``shift`` setup
       +5.42 ns
   * - clocks
     - pass but for the stale row: clock-pin slew at TT 54.4 ps, 0 of 13,523 pins over 60; port registers within
       46.5 ps of the mean at SS, 34.6 ps at TT, 29.5 ps at FF (957 registers); cfg_clk within 0.9 ps
   * - ir
     - pass but for the stale rows: VDD 1.47% (10.3 mV), VSS 1.34% (9.4 mV), at a cell at (115.2, 130.4) um
   * - drc
     - pass but for the stale row: 0 markers beyond a stock block's in 99 of 494 windows; 46,618 markers in 16 rules
       that stock blocks break too, which the check does not judge
   * - record
     - 13 figures written to runs/signoff.csv

The picture runs/final-4.png (scripts/layout_picture.py on the DEF of the final layout, layers M4, M6 and M7) shows
this layout.

The own checks on the final layout: the four-state reset simulation passes on the RTL and on the final netlist, the
scan shift passes through all 16 chains, and the design figures give SLVT 4.80% of 103,108 cells, utilization 56.03%
at the start and 59.63% after the eco, and placed cells at 2.062 times the requirements' 50,000 (fail, listed). The
clock figures of scripts/design_figures.tcl over every clock sink at SS (the SRAM clock pins among them): core_clk
210.1 to 479.2 ps, cfg_clk 375.4 to 434.9 ps. The views check passed 7 of 7 layout and 12 of 12 timing checks, and
both of its bad cases failed as intended.

Hold round
----------

The hold round of flow/eco_hold.tcl (commit ``8256c96``, ``make eco-hold``, 14 threads) read the eco result with its
extraction and found hold at BC -11.3 ps, at TC +1.4 ps. It added 4 cells for the 5 endpoints under 5 ps, moved no other
cell, and destroyed the wires of 8 nets, no clock net among them. Its incremental detailed route then reported 700
metal-spacing violations (185 on M1, 515 on M2) after its first pass (16 minutes) and the same 700 after its second
(18 minutes), while the routed eco result has none. The run was stopped, and ``final`` and ``signoff`` were not run
on it. The eco was changed to keep the clock wires through its full route and to repair hold to 15 ps (commit
``7284029``), and run again on the detailed route of this pass.

Eco run again (stopped)
-----------------------

The eco was run again on the detailed route of this pass with commit ``b216f1d``: hold repaired to 15 ps at WC, BC and
TC, and clock nets that no new or changed cell is on kept through the full route. On the routed extraction it found
the same figures as before (setup +3.7 ps, hold -28.7 ps at 11 endpoints) and 3,074 endpoints under 15 ps, and added
3,071 cells (15 slew buffers, the rest hold buffers) in 4 minutes. It kept the wires of 971 of the 1,862 clock nets:
the release of the new cells' neighbours' nets, which serves the incremental route, had destroyed the wires of the
other 891 before the full route. The full route reported 24,129 violations after its first pass, and its second pass
was about a third done after 12 minutes when it was stopped, since the session's time would not have held the rest of
the route and a sign-off. A first start with commit ``7284029`` was stopped after the repair because it counted the
neighbours' nets as changed. Commit ``418e776`` leaves the neighbours' clock nets alone in the full route; it has not
been run.

Stage report read again
-----------------------

flow/report_stage.tcl read the SDC ahead of the SPEF, so the SDC chose the reference registers of its port budgets
on clock arrivals without wire parasitics, and the report read hold at BC -33.0 ps at 121 endpoints on this layout.
With the SDC read again once the SPEF is in, and the SPEF read once more for the SDC's port loads (commit
``eaab9ba``), the same layout, mode ``func`` with WC and BC in one session, reads as sign-off does:

.. code-block:: text

   setup WC core_clk  worst     23.5 ps  total  0.0 ps  failing endpoints 0
   hold  WC core_clk  worst     13.4 ps  total  0.0 ps  failing endpoints 0
   hold  BC core_clk  worst    -11.3 ps  total -17.8 ps  failing endpoints 2  scan_in[10] -> g_tile[3].u_tile.u_bank_even.hold_word[6]$_DFF_P_/SI
   clock core_clk WC  13448 registers  insertion  326.4 to  445.9 ps, mean  405.0 ps, skew 119.5 ps
   clock core_clk BC  13448 registers  insertion  201.2 to  272.6 ps, mean  249.5 ps, skew  71.4 ps
   port registers core_clk WC   957 registers, farthest  -46.5 ps from the mean (u_sample_in.beat_data[156]$_DFF_P_)

The report was stopped after this line, ahead of its SRAM clock lead part, to leave memory to the eco running beside
it. Sign-off read -10.9 ps at FF at the same 2 endpoints. The worst hold path at SS starts at an SRAM read pin, with +13.4 ps.
