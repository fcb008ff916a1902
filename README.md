# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. Ops arrive from a DSP core on a 64-bit valid/ready port, samples
and symbols move on 256-bit AXI4-Stream, and configuration is on AXI4-Lite. The block is a flat ASAP7 hard macro
at 1.0 GHz at SS with full scan and clock gating.

![Layout after global route, run route-1](runs/route-1.png)

The SRAMs stand in two rows of four, pins facing the tile channels where the engines sit. The op port, issue,
map registers and sample writer are in the west column and the symbol FIFO in the east column.

## Targets

Figures come from the runs named, at the commits given in `runs/index.rst`: placement from run `place-2`
(commit `58843ac`), clock tree and global route from run `route-1` (commit `a07ec52`, whose placement has 90,256 cells),
bench figures from `signoff run signoff/zinnia_vrf.toml --only lock,design,bench,coverage,mutants` at commit `554bc9a`.
No figure here comes from a routed, extracted design. Figures that rest on the SRAM's typical-only Liberty
(every timing figure through a bank) are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | +56.5 ps after placement; +14.6 ps after the tree and global route | open: no routed sign-off yet |
| cfg_clk setup at SS | 2.0 ns | +403.2 ps after placement; +344.2 ps after global route | open: no routed sign-off yet |
| Hold at FF | 10 ps uncertainty | -6.5 ps on 168 endpoints after global route (core_clk), +2.6 ps (cfg_clk) | open |
| SRAM clock lead at FF | at least 60 ps | 74.5 to 85.4 ps after the tree, placement parasitics | met so far |
| Port budgets | op 400, samples 500, symbols 450, AXI4-Lite 900 ps | in the SDC; tightest +56.5 ps (`sym_tready`) at placement | open: no routed sign-off yet |
| Throughput | at least 64 chip correlations per cycle | 64.000 (bench run `workload`) | met on RTL |
| Issue to accumulator | at most 7 cycles | 6 cycles, checked under random stalls (bench run `stalls`) | met on RTL |
| Utilization at start | 56% | 56.00% (`scripts/design_figures.tcl`) | met |
| Outline | about 1.4:1 | core 249.696 x 177.120 um (1.41:1), die 254.016 x 181.440 um | met |
| SLVT share | at most 32% of cells | 6.9% after placement | met so far |
| Placed cells | about 50,000 | 90,331 placed (`place-2`); 105,378 after the tree and global route, of which 12,716 are hold buffers | missed, listed in `signoff/pending` |
| Static IR drop | at most 3% per rail | not run | open |
| Coverage | 90% lines and branches | 100% and 100% | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Sign-off | SIGNOFF PASS | `SIGNOFF PARTIAL` on the function checks and on `--early` at placement | not signed off |

## State

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`).
- RTL of every unit at full size, eight lanes per engine.
- Python reference model and self-checking testbench; every bench run passes on the RTL and on the synthesized netlist.
- Constraints for `func` and `shift`, and the flow through synthesis, floorplan, scan replacement, placement and
  scan stitching (16 chains), with placed timing inside the trial target.
- Own checks: floorplan check, four-state reset simulation, scan shift simulation, design figures. Each is seen to
  fail on its bad input in `tests/cases/`.

Open:
- Detailed routing, fill, GDS and the hand-off views (LEF, Liberty, netlist, SPEF). The clock tree and global route
  are done (`runs/route-1.rst`), with no overflow. Detailed routing had not finished when these figures were taken.
- The whole sign-off run in both modes and at both corners, gate-level runs on the final netlist, IR drop and power.
  A trial of the size, structure, equivalence and crossing checks on the placed database passed.
- Hold at FF after global route (168 endpoints, -6.5 ps), core_clk skew of 125 ps at SS, and the 12,716 hold buffers
  that repair needed, about twice the plan's allowance for all repair cells.
- Placed cell count against the requirements' figure of about 50,000 (listed in `signoff/pending`). The locked planned
  size (`cells` in `signoff/zinnia_vrf.limits.toml`) is 100,000, twice the requirements' figure.
- One control mutant survives: the reset of the op port's `head_valid`. The register drains into R1 during any reset of
  the minimum width of four cycles, so no legal test can tell it apart.
- RTL freeze has not been declared.

## Use

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases.
It took 40 to 41 minutes in two rehearsals from a fresh clone, most of it synthesis and placement on 7 threads.

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`. A stage reruns only
when the content of its inputs changes. `make cts-report` and `make route-report` time a stage in both modes.
Build results go to `build/`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh.
