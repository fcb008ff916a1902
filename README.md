# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. Ops arrive from a DSP core on a 64-bit valid/ready port, samples
and symbols move on 256-bit AXI4-Stream, and configuration is on AXI4-Lite. The block is a flat ASAP7 hard macro
at 1.0 GHz at SS with full scan and clock gating.

![Routed layout, M4, M6 and M7, run final-3](runs/final-3.png)

The SRAMs stand in two rows of four, pins facing the tile channels where the engines sit. The op port, issue,
map registers and sample writer are in the west column and the symbol FIFO in the east column. The picture shows the
upper routing layers of the routed layout: the vertical M7 bundles in the two pin channels carry the banks' buses.

**Not signed off.** The second full pass (run `final-3`) routes clean. Its whole sign-off ends `SIGNOFF OPEN`: 25 checks
pass, and `slack`, `clocks`, `ir` and `drc` fail only on the rows of `signoff/pending`. The misses are hold at FF by
1.4 ps at two endpoints, clock-pin slew at TT behind the port-register buffers, static drop on both rails, and 127 DRC
markers in two rules. The placed cell count (2.13 times the requirements' figure) fails the project's own check.

## Targets

Figures come from run `final-3` (`runs/final-3.rst`): RTL of commit `fa77da1`, layout by `make` with the flow of commit
`2cff250` and the eco of `dc6003d`, sign-off by `make signoff` (`signoff run signoff/zinnia_vrf.toml --record`) unless
another source is named. The verdict is that of a second whole run on the same layout with the pending rows of
`final-3` (`signoff run signoff/zinnia_vrf.toml`), whose figures equal the first's. Figures through an SRAM rest on its
typical-only Liberty and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +10.3 ps (gather write-back into an SRAM write port); +166.7 ps at TT | met |
| Hold, every corner | 10 ps uncertainty | -1.4 ps at FF at 2 endpoints in each mode; +5.5 ps at SS, +5.7 ps at TT | missed, listed |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 310.7 ps at FF | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 45.3 ps at SS, 34.2 ps at TT, 29.5 ps at FF (957 registers) | met |
| Clock-pin slew at TT | at most 60 ps | 96.3 ps, 420 of 13,523 pins over, behind the port-register buffers | missed, listed |
| SRAM clock lead at FF | at least 60 ps | 65.3 to 93.4 ps after the tree (`final-3`); 66.2 to 78.8 ps routed (`final-1`) | met after the tree |
| Throughput | at least 64 chip correlations per cycle | 64.000 (bench run `workload`, sign-off `goals`) | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | met on RTL and on both netlists (`gatesim`) |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 (`gatesim`) | met |
| Utilization at start | 56% | 56.03% (`scripts/design_figures.tcl`), 59.51% after the eco | met |
| Outline | about 1.4:1 | core 249.696 x 177.120 um (44,226 um2, 1.41:1), die 254.016 x 181.440 um (46,089 um2) | met |
| SLVT share | at most 32% of cells | 4.67% | met |
| Placed cells | about 50,000 | 90,510 placed, 106,349 after routing and the eco | missed, listed |
| Static IR drop | at most 3% per rail | VDD 3.03%, VSS 3.31% at 88.57 mW (TT, workload) | missed, listed |
| Routing, LVS | clean | 0 router violations, 0 opens and shorts; 0 wires missing from the GDS | met |
| DRC | clean | 127 markers in two rules beyond a stock block's, in 99 of 494 windows | missed, listed |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed, 4 open on the pending rows, `record` passed | not signed off |

## State

RTL freeze: the RTL of commit `fa77da1` is frozen. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`),
  where every finding names the test or run that shows its fix.
- RTL of every unit at full size, eight lanes per engine. A command written two `core_clk` cycles before a
  configuration reset is now dropped, as the interface states (bench run `reset_cfg`).
- Python reference model and self-checking testbench; every bench run passes on the RTL, and on the synthesized and
  final netlists from three random starts and from all ones.
- Constraints for `func` and `shift`, and the flow through synthesis, scan, floorplan, placement, clock tree, global
  route with its own repair, detailed route, fill and GDS. `make views` writes LEF, SPEF, both SDCs, SS and FF Liberty
  (one session a corner), GDS and netlist.
- Routing: the layout of `final-3` routes with no violation by `make`, and so does the full route of its eco.
- `make signoff` runs the whole sign-off and the own checks as one command (run `final-3`).
- Own checks on the final layout: four-state reset simulation (no unknown control output in 48 cycles), scan shift
  through all 16 chains, design figures. Each is seen to fail on its bad input in `tests/cases/`.
- Coverage is judged in CI.
- A bench check bounds the bank-conflict stall of a held op to one cycle in every run (design review DR8).
- The registers on port paths are held near the mean clock arrival after the tree (flow/port_skew.tcl): 930 core_clk
  port registers within 31.7 ps at SS after the tree of `final-3`, 69.3 ps before.

Open:
- Hold at FF, -1.4 ps at two endpoints in each mode. The eco's own timing read the same. Global route now repairs hold
  to 12 ps, so that the eco has less to add (not yet run in a full pass).
- Clock-pin slew at TT. The 41 port-register buffers of flow/port_skew.tcl are BUFx2 cells driving up to 32 registers
  each, and 420 clock pins behind them reach 96.3 ps against 60. The buffers now drive at most 8 neighbouring
  registers each (commit `e35508f`). The tree of the third pass holds 957 port registers within 40.5 ps of the mean at
  SS with 123 such buffers (`runs/tree-2.rst`); its clock-pin slew at TT was not measured.
- Static drop, VDD 3.03% and VSS 3.31%, at a clock leaf buffer in tile 0. The M5 straps are now every 7.2 um (commit
  `4abb161`), which no full pass has run yet.
- DRC: 92 markers of M6.W.2 and 35 of V7.M7.EN.1, at the M5 strap positions under the M8 straps, where the grid's
  stacks from M5 to M8 drew M6 and M7 pads 1.5 um tall. The grid now joins M6 to M8 by M7 straps (commit `e8e680c`),
  which no full pass has run yet.
- Placed cells: 106,349 after the eco, 2.13 times the requirements' figure of about 50,000. The tree added 10,241 hold
  buffers; trimming the SRAM clock leads and freeing the HB delay cells cut that to 6,297 in a trial
  (`runs/tree-1.rst`), and with hold repaired to 12 ps after global route the count there fell from 105,042 to
  102,917 (`runs/route-3.rst`), neither yet routed. The locked planned size (`cells` in `signoff/zinnia_vrf.limits.toml`) is 100,000, twice the
  requirements' figure.
- The eco's incremental route met DRT-1231 in its third pass at other pins on each try, so the eco now routes every
  signal net again, which takes about an hour.
- One control mutant survives: the reset of the op port's `head_valid`. The register drains into R1 during any reset of
  the minimum width of four cycles, so no legal test can tell it apart.
- No run writes a command two cycles before a core reset, where the core reset clears the same state (DR5).
- The hand-off views are read by another tool in `make views-check` (scripts/check_views.tcl): the LEF on the routed
  database's technology, the netlist's ports, and both timing models linked under a top in OpenSTA and read by
  Yosys. On the views of `final-3` it passed 17 of 19 checks and failed the area of both models, which carried
  the cells' area (25,847.637 um2) in place of the footprint; `make views` now writes the footprint, which no full
  pass has run yet. Its two bad cases (`tests/cases/views_*.sed`) fail as intended. The SDCs, the SPEF and the
  GDS of the views are not read by it, and the Liberty models carry no derate.

## Use

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases.
A rehearsal from a fresh clone of commit `3f7e23a` passed its nine steps in 30 minutes, beside the sign-off of
`final-3`, most of it synthesis and placement on 7 threads. The steps after placement (early sign-off, floorplan
check, own checks and their bad cases) passed again on the placement of commit `e8e680c`.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`,
then
`make views` for the hand-off views and `make signoff` for the whole sign-off and the own checks on the final layout.
A stage reruns only when the content of its inputs changes. `make cts-report`, `make route-report` and
`make final-report` time a stage in both modes. Build results go to `build/`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh.
