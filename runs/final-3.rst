Second full pass
================

The RTL of commit ``fa77da1`` was taken from an empty build folder to GDS with the flow of commit ``2cff250``, every
stage by ``make`` on 14 threads (``synth`` to ``route`` in one checkout, ``eco``, ``final``, ``views`` and ``signoff`` in a
second checkout on the same build folder, see below). Three changes aimed at the router's violations of
``final-1``, which lay mostly on M2 and M3 in the SRAM pin channels and the middle band:

- the SRAM row keep-out beside the pin and back edges grew from 2.16 um to 4.32 um, since every M4 track of a pin
  edge carries a pin and the pins' escapes then meet no cell pins,
- global route reserves 0.5 of M2, 0.4 of M3, 0.3 of M4 and 0.15 above, in place of the platform's 0.25 on every layer,
- and global route is a stage of its own, so that the detailed route starts from a saved database.

The tree stage also holds the core_clk registers on port paths within 35 ps of the mean arrival at SS
(flow/port_skew.tcl), and the eco extracts in a session of its own and routes the nets of the neighbours of its new
cells again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Figures
   * - Synthesis
     - 90,672
     - 23,329.5 um2 with SRAMs
   * - Placement
     - 90,510
     - start utilization 56.03% (floorplan check), SLVT 5.07%, 12,233 um2 of cells without SRAMs and taps
   * - Clock tree
     - 103,126
     - 10,241 hold buffers for 6,992 endpoints; 41 buffers put 930 core_clk port registers within 31.7 ps of the mean
       at SS (69.3 ps before); cfg_clk balanced with 19 buffers (mean arrival at SS 404.2 and 399.4 ps); SRAM clock lead
       at FF 65.3 to 93.4 ps
   * - Global route
     - 105,042
     - no overflow (M2 44.2%, M3 39.5%, M4 40.6%, M5 18.2%, M6 22.7%, M7 5.4%); 1,904 hold buffers;
       setup +10.4 ps, hold +3.0 ps on global-route parasitics
   * - Detailed route
     - FILL
     - 0 violations after seven iterations (22,166, 1,928, 1,090, 31, 1, 1, 0), 817,189 um of wire, 68 minutes,
       peak 40.2 GB
   * - Eco
     - 106,349
     - on its own extraction: setup +7.8 ps, hold -16.0 ps (187 endpoints), 27 slew misses before; 1,307 cells added
       (hold buffers, 8 slew buffers); setup +10.3 ps, hold -1.4 ps (2 endpoints), no slew miss after; full route
       again, 0 violations after seven passes (22,565 to 0), 820,566 um of wire, 58 minutes, peak 39.9 GB; no antenna
       violation

The first pass of the router left 22,166 violations against 26,149 in ``final-1``, and took 19 minutes instead of 32.
The second pass brought them to 1,928, and the route was clean after seven passes in 64 minutes.

The eco first routed its 10,846 changed nets incrementally (commit ``2cff250``). That route stopped with DRT-1231 in
its third pass, at the D pin of a result register of tile 0. The retry, with the wires around that
cell released, stopped the same way 45 minutes later at two other pins (a scan enable and a scan input). The eco
was then run again from the start with every signal net routed again (``ECO_FULL_REROUTE``, commit ``dc6003d``, run
in a checkout of ``2cff250`` with the eco files of ``dc6003d`` and the Makefile of ``bd80740``), which met no DRT-1231, as the full route of the same layout had not.
The two failed routes took 100 minutes.

Sign-off
--------

``make signoff`` ran ``make final``, ``make views``, ``signoff run signoff/zinnia_vrf.toml --record`` whole and the own
checks as one command. The sign-off took 14 minutes to its last check and ended ``SIGNOFF FAIL`` with 21 checks
passed. It read the pending rows of ``final-2``, so routing, LVS, electrical and the port-skew item of clocks failed
only because nothing failed under their rows any more. The rows were then written for this layout (signoff/pending),
and a second whole run on the same layout (``signoff run signoff/zinnia_vrf.toml``, 13 minutes) ended
``SIGNOFF OPEN``: 25 checks passed, ``slack``, ``clocks``, ``ir`` and ``drc`` were open on those rows with the same
figures, and ``record`` passed 15 of 15 figures against runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass: 100% of 294 lines and 130 branches, mutants 30 of 30 and 19 of 20, 20 of 20 netlist runs
   * - placement, macros, grid, parasitics, corners, power, sdc, constrained, exceptions, goals
     - pass: 88.57 mW at TT on the workload (51.94 mW of it in the SRAMs); 64.000 correlations per cycle
   * - routing, lvs
     - pass but for the stale rows: 0 violations, opens and shorts, 820,566 um of wire, 1,022,794 vias; 0 wires
       missing from the GDS
   * - electrical
     - pass but for the stale row: no pin over a slew or capacitance limit, worst slew 310.7 ps at FF
   * - slack
     - open: setup +10.3 ps at SS (gather write-back of tile 3 into ``wd_in`` of an SRAM of tile 0), +166.7 ps at TT,
       +228.8 ps at FF; hold -1.4 ps at FF at 2 endpoints in each mode (from ``sym_tdata[110]`` of the symbol FIFO to
       a scan input in tile 3), +5.5 ps at SS, +5.7 ps at TT; ``shift`` setup +5.47 ns
   * - clocks
     - fail: clock-pin slew at TT 96.3 ps against 60 at 420 of 13,523 pins, behind the 41 BUFx2 port-register buffers
       (up to 32 registers each); port registers within 45.3 ps of the mean at SS (957 registers), 34.2 ps at TT,
       29.5 ps at FF; cfg_clk within 1.2 ps
   * - ir
     - fail: VDD 3.03% (21.2 mV), VSS 3.31% (23.2 mV), both at the leaf buffer of the sample clock of tile 0's engine
   * - drc
     - open: 127 markers in two rules beyond a stock block's, in 99 of 494 windows: 92 of M6.W.2 and 35 of V7.M7.EN.1,
       each 54 nm wide and 1.54 um tall, at the M5 strap positions under the M8 straps (the M6 and M7 pads of the grid's
       stacks from M5 to M8); 32,586 markers in 15 rules that stock blocks break too
   * - record
     - 13 figures written to runs/signoff.csv

The worst hold path at SS starts at an SRAM read pin, with +5.5 ps.

The own checks on the final layout: the four-state reset simulation passes on the RTL and on the final netlist, the
scan shift passes through all 16 chains, and the design figures give SLVT 4.67% of 106,349 cells, utilization 56.03%
at the start and 59.51% after the eco, and placed cells at 2.127 times the requirements' 50,000 (fail, listed).
OpenSTA's clock latency report at SS over every clock sink gives core_clk 202.0 to 487.4 ps (the SRAM clock pins
among the sinks) and cfg_clk 379.6 to 440.0 ps.

Not run: the stage reports of flow/report_stage.tcl on this layout, so there is no routed SRAM clock lead. The views were written and not read by another tool.
