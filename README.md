# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. Ops arrive from a DSP core on a 64-bit valid/ready port, samples
and symbols move on 256-bit AXI4-Stream, and configuration is on AXI4-Lite. The block is a flat ASAP7 hard macro
at 1.0 GHz at SS with full scan and clock gating.

![Routed layout, M4, M6 and M7, run final-1](runs/final-1.png)

The SRAMs stand in two rows of four, pins facing the tile channels where the engines sit. The op port, issue,
map registers and sample writer are in the west column and the symbol FIFO in the east column. The picture shows the
upper routing layers of the routed layout: the vertical M7 bundles in the two pin channels carry the banks' buses.

**Not signed off.** The second full pass (run `final-3`, `runs/final-3.rst`) routes clean: the router ends with no
violation, and so does the full route of its eco. Its whole sign-off had not ended when this README was written, so the
figures below are still those of run `final-2`, whose layout kept the violations of the router's first pass.

## Targets

Figures come from run `final-2`, the eco (commit `20536aa`) on the layout of run `final-1` (RTL of commit `fa77da1`,
global route at `628daa5`), from `signoff run signoff/zinnia_vrf.toml` at commit `931f9c3` unless another source is
named. `runs/final-1.rst` and `runs/final-2.rst` give the figures before and after the eco. The layout has open router
violations, so its timing, slew and IR figures are indicative only. Figures through an SRAM rest on its typical-only
Liberty and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | -23.1 ps on 6 endpoints (gather write-back into an SRAM write port); +171.7 ps at TT | missed, listed |
| Hold, every corner | 10 ps uncertainty | +1.6 ps at FF, +6.2 ps at SS, in both modes | met |
| Slew | Liberty's 320 ps | 5 pins over at FF, worst 321.2 ps | missed, listed |
| Port registers against the mean arrival | within 50 ps (core_clk) | 61.5 ps at SS, 8 of 958 over; within at TT and FF | missed, listed |
| Clock-pin slew at TT | at most 60 ps | 58.9 ps | met |
| SRAM clock lead at FF | at least 60 ps | 71.9 to 77.7 ps after the tree; 66.2 to 78.8 ps routed (`final-1`) | met after the tree; no SRAM pin is among the ten worst hold paths of any corner |
| Throughput | at least 64 chip correlations per cycle | 64.000 (bench run `workload`, sign-off `goals`) | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | met on RTL and on both netlists (`gatesim`) |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 (`gatesim`) | met |
| Utilization at start | 56% | 56.03% (`scripts/design_figures.tcl`) | met |
| Outline | about 1.4:1 | core 249.696 x 177.120 um (44,226 um2, 1.41:1), die 254.016 x 181.440 um (46,089 um2) | met |
| SLVT share | at most 32% of cells | 4.82% (`final-1`) | met |
| Placed cells | about 50,000 | 90,432 placed, 103,757 after routing and the eco | missed, listed |
| Static IR drop | at most 3% per rail | VDD 2.89%, VSS 3.17% at 87.48 mW (TT, workload) | missed on VSS, listed |
| Routing, DRC, LVS | clean | 51,328 router markers; 34,533 DRC markers beyond a stock block's; 1,798 shorts and 37 wires missing from the GDS | missed, listed |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed, 7 open, `record` failed | not signed off |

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
- Own checks on the final layout: four-state reset simulation (no unknown control output in 48 cycles), scan shift
  through all 16 chains, design figures. Each is seen to fail on its bad input in `tests/cases/`.
- Coverage is judged in CI.
- A bench check bounds the bank-conflict stall of a held op to one cycle in every run (design review DR8).
- The registers on port paths are held near the mean clock arrival after the tree (flow/port_skew.tcl): 930 core_clk
  port registers within 31.7 ps at SS after the tree of `final-3`, 69.3 ps before.

Open:
- The whole sign-off of `final-3`. Its layout was routed clean by `make` (keep-outs of 4.32 um beside the SRAM pin
  edges, global-route capacity reserved on M2 to M4), and its eco added 1,307 cells and routed every signal net again,
  with no violation. The eco's own timing reads setup +10.3 ps and hold -1.4 ps at 2 endpoints (`runs/final-3.rst`).
- The eco's incremental route met DRT-1231 in its third pass at other pins on each try, so the eco now routes every
  signal net again (about an hour). The worst hold fell from +3.0 ps at global route to
  -16.0 ps after the detailed route, so global route now repairs hold to 12 ps (not yet run in a full pass).
- Static drop on VSS (3.17% in `final-2`): the M5 straps are now every 7.2 um (not yet run in a full pass).
- Placed cells: 90,510 placed and 106,349 after the eco in `final-3`, against the requirements' figure of about
  50,000. The tree put 10,241 hold buffers in; trimming the SRAM clock leads and freeing the HB delay cells cut that to
  6,297 in a trial (`runs/tree-1.rst`), not yet run through routing. The locked planned size (`cells` in
  `signoff/zinnia_vrf.limits.toml`) is 100,000, twice the requirements' figure.
- `record`: runs/signoff.csv holds figures of `final-1` and `final-2`.
- One control mutant survives: the reset of the op port's `head_valid`. The register drains into R1 during any reset of
  the minimum width of four cycles, so no legal test can tell it apart.
- No run writes a command two cycles before a core reset, where the core reset clears the same state (DR5).
- The hand-off views of `final-1` were written but not read by another tool, and the Liberty models carry no derate.

## Use

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases.
It took 40 to 41 minutes in two rehearsals from a fresh clone, most of it synthesis and placement on 7 threads.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, then
`make views` for the hand-off views and `make signoff` for the whole sign-off and the own checks on the final layout.
A stage reruns only when the content of its inputs changes. `make cts-report`, `make route-report` and
`make final-report` time a stage in both modes. Build results go to `build/`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh.
