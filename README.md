# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. Ops arrive from a DSP core on a 64-bit valid/ready port, samples
and symbols move on 256-bit AXI4-Stream, and configuration is on AXI4-Lite. The block is a flat ASAP7 hard macro
at 1.0 GHz at SS with full scan and clock gating.

![Routed layout, M4, M6 and M7, run final-6](runs/final-6.png)

The SRAMs stand in two rows of four, pins facing the tile channels where the engines sit. The op port, issue,
map registers and sample writer are in the west column and the symbol FIFO in the east column. The picture shows the
upper routing layers of the routed layout of run `final-6`: the vertical M7 bundles in the two pin channels carry the
banks' buses, and the evenly spaced vertical lines are the grid's M7 straps.

**Signed off: `SIGNOFF PASS`** (run `final-6`, commit `53799ae`). The whole sign-off of the final layout passes all 28
of its checks that apply, in both modes and at every corner: setup +18.1 ps at SS, hold +3.3 ps at FF, no slew,
capacitance, DRC, routing or LVS miss, static drop 1.48% and 1.35%. The layout comes from the third pass's detailed
route, the eco with hold repaired to 15 ps and every clock wire kept (`final-5`), and the eco's hold round, which
swapped one clock leaf driver to its SLVT flavour and buffered one data net whose wire the eco's route had lengthened.
One project target stays missed: the placed cell count, 2.12 times the requirements' figure, fails the project's own
check and stands in `signoff/pending`, so `make signoff` itself exits with an error after its last step. The own
checks and the views check pass otherwise (four-state reset, scan shift through 16 chains, SLVT 4.67%, 38 of 38
views checks, and every bad case fails as intended).

## Targets

Figures come from run `final-6` (`runs/final-6.rst`): RTL of commit `fa77da1`, layout by `make` with the flow of commit
`e8e680c` through detailed route, the eco of `5a61240` (`final-5`) and the hold round of `53799ae`, sign-off by
`make signoff` (`signoff run signoff/zinnia_vrf.toml --record`, pass4 checkout of `53799ae`) unless another source is
named. Figures through an SRAM rest on its typical-only Liberty and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +18.1 ps; +167.1 ps at TT, +231.9 ps at FF; TNS 0 | met |
| Hold, every corner | 10 ps uncertainty | +3.3 ps at FF, +15.1 ps at SS, +15.8 ps at TT, in both modes | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 295.1 ps at FF (334 ps at 19 pins in `final-5`) | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 45.5 ps at SS, 34.7 ps at TT, 29.6 ps at FF (957 registers) | met |
| Clock-pin slew at TT | at most 60 ps | 58.5 ps, 0 of 13,523 pins over (60.024 ps in `final-5`) | met |
| SRAM clock lead at FF | at least 60 ps | 70.1 to 90.2 ps at the eight banks, routed (stage report of `final-6` at FF) | met |
| Throughput | at least 64 chip correlations per cycle | 64.000 (bench run `workload`, sign-off `goals`) | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | met on RTL and on both netlists (`gatesim`) |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 (`gatesim`) | met |
| Utilization at start | 56% | 56.03% (`scripts/design_figures.tcl`), 60.11% after the eco | met |
| Outline | about 1.4:1 | core 249.696 x 177.120 um (44,226 um2, 1.41:1), die 254.016 x 181.440 um (46,089 um2) | met |
| SLVT share | at most 32% of cells | 4.67% | met |
| Placed cells | about 50,000 | 90,510 placed, 106,001 after routing, the eco and its hold round | missed, listed |
| Static IR drop | at most 3% per rail | VDD 1.48%, VSS 1.35% at 87.16 mW (TT, workload) | met |
| Routing, LVS | clean | 0 violations, opens and shorts, 810,819 um of wire; 0 wires missing from the GDS | met |
| DRC | clean | 0 markers beyond a stock block's, in 99 of 494 windows | met |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check` on the views of `final-6`; five bad cases fail | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, six not applicable | met |

## State

RTL freeze: the RTL of commit `fa77da1` is frozen. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`),
  where every finding names the test or run that shows its fix.
- Integration notes (`doc/integration.rst`): the views, pin sides and orientations, clock insertion delays, port
  budgets, derates, the block's share of the drop, resets and scan chains, with the figures of `final-6`.
- RTL of every unit at full size, eight lanes per engine. A command written two `core_clk` cycles before a
  configuration reset is now dropped, as the interface states (bench run `reset_cfg`).
- Python reference model and self-checking testbench; every bench run passes on the RTL, and on the synthesized and
  final netlists from three random starts and from all ones.
- Constraints for `func` and `shift`, and the flow through synthesis, scan, floorplan, placement, clock tree, global
  route with its own repair, detailed route, fill and GDS. `make views` writes LEF, SPEF, both SDCs, SS and FF Liberty
  (one session a corner), GDS and netlist, and writes them again only when the final layout, flow/views.tcl or a
  mode's constraints change, so that `make signoff` builds them once for the views check and its bad cases.
- Sign-off: `SIGNOFF PASS` on the final layout of `final-6`, by `make signoff`.
- Hold at every corner in both modes: +3.3 ps at FF, +15.1 ps at SS, +15.8 ps at TT in `final-5` and `final-6`, where
  the eco repaired to 15 ps and kept every clock wire through its full route (-10.9 ps at FF in `final-4`).
- Slew: 0 pins over Liberty's limit at every corner in `final-6`; the eco's hold round buffered the one net that the
  eco's route had put over at FF (flow/eco_hold.tcl).
- Routing: the layout routes with no violation by `make`, and so does the full route of its eco (`final-4`, `final-5`);
  sign-off's routing check finds 0 violations, opens and shorts in `final-6`.
- DRC: 0 markers beyond a stock block's in `final-4`, `final-5` and `final-6`, with the M7 straps that join M6 to M8 (commit `e8e680c`) in place
  of the grid's stacks from M5 to M8, which drew the 127 markers of `final-3`.
- Static drop: 1.48% on VDD and 1.35% on VSS in `final-6`, with M5 straps every 7.2 um (3.03% and 3.31% in `final-3`).
- Clock-pin slew at TT: 58.5 ps in `final-6`, with port-register buffers that drive at most 8 registers each
  (96.3 ps at 420 pins in `final-3`), and the SLVT flavour on the one leaf driver whose pin `final-5` put at 60.024 ps.
- `make signoff` runs the whole sign-off, the own checks and the views check as one command (runs `final-4`, `final-5`, `final-6`).
- Rebuild from committed files: `make eco` from an empty build folder on a new machine (run `final-7`, checkout of
  `fd5af03`, whose stages through the eco equal this commit's) gave the layouts of `route-4`, `final-4`'s detailed route
  and `final-5`'s eco in every figure that the stages print: 102,929 cells after global route, the router's violations
  by iteration, 810,816 um of wire, and setup +18.0 ps, hold +3.3 ps at FF after the eco, in 4 hours 42 minutes of stages.
- Own checks on the final layout: four-state reset simulation (no unknown control output in 48 cycles), scan shift
  through all 16 chains, design figures. Each is seen to fail on its bad input in `tests/cases/`.
- The hand-off views are read by other tools in `make views-check` (scripts/check_views.tcl and
  scripts/check_views_gds.py): the LEF on the routed database's technology, the netlist's ports, both timing models
  linked under a top in OpenSTA and read by Yosys, each mode's SDC in OpenSTA on the netlist with the SPEF (clocks,
  `check_setup`, a delay on every port), the SPEF's annotation of every net of more than one pin, and the GDS in
  KLayout (one top cell, the LEF's outline, eight SRAMs, a label for every signal pin). It passed all 38 checks on
  the views of `final-6` (by `make signoff`), and its five bad cases (`tests/cases/views_*`: an FF model
  with the SS delays, a LEF without `op_valid`, a func SDC without its input delay, a SPEF without one net and a GDS
  without one label) each failed its own check and no other. In shift mode OpenSTA leaves the scan flops' inputs
  untimed behind `scan_en` at 1, so the check there only requires each endpoint untimed in shift to be timed in func.
  The timing models carry the footprint as their area.
- Coverage is judged in CI.
- A bench check bounds the bank-conflict stall of a held op to one cycle in every run (design review DR8).
- The stage report (flow/report_stage.tcl, `make final-report`) reads the SDC again once the parasitics are in
  (commit `eaab9ba`). On `final-4` it had read hold at BC -33.0 ps at 121 endpoints where sign-off read -10.9 ps at 2,
  because the port budgets counted from clock arrivals without wires; on `final-6` it gives sign-off's setup and hold
  figures. Run at FF alone on `final-6`, it gives the routed SRAM clock lead of all eight banks, 70.1 to 90.2 ps, in
  55 minutes, most of it on the port registers.
- The registers on port paths are held near the mean clock arrival after the tree (flow/port_skew.tcl): 957 core_clk
  port registers within 45.5 ps at SS in `final-6`.

Open:
- The hold round's incremental route reports metal spacing violations in wires that it did not touch: 700 on M1 and
  M2 on `final-4`, the same after a second pass, and 432 on `final-6` after two iterations, where the eco's own route
  ended with none. On `final-6` each of the 432 names one of the 418 clock nets under the tree's non-default rule
  (36 nm spacing on M1 to M3) and measures 18 to 34 nm across, at least the default spacing of 18 nm
  (runs/final-6.rst). Why the eco's route did not report them is not found. The round fails only on a violation that
  touches a net it routed (flow/route_violations.tcl, with its cases in `tests/cases/`); the others are left to
  sign-off's DRC and routing checks, which pass the layout. `ECO_HOLD_ROUTE_PASSES = 1` gives two router iterations,
  which the comment in flow/eco_hold.mk calls passes.
- Placed cells: 106,001 after the eco and its hold round (`final-6`), 2.12 times the requirements' figure of about 50,000. The tree
  adds about 8,500 cells, the repair after global route 3,652 hold buffers and the eco's 15 ps hold margin 3,071 cells.
  The locked planned size (`cells` in `signoff/zinnia_vrf.limits.toml`) is 100,000, twice the requirements' figure.
- The eco's incremental route met DRT-1231 in `final-3` at other pins on each try, so the eco routes every signal net
  again but the clock nets, which took 93 minutes in `final-5`.
- One control mutant survives: the reset of the op port's `head_valid`. The register drains into R1 during any reset of
  the minimum width of four cycles, so no legal test can tell it apart.
- No run writes a command two cycles before a core reset, where the core reset clears the same state (DR5).
- Hold at FF is met by 3.3 ps, and six endpoints at FF are under 10 ps (five scan inputs, one data input). The
  sign-off command's notes on closing report hold inside an ASAP7 block 4 to 6 ps worse when a top times it flat,
  so these may miss at the top (doc/integration.rst). A hold round that buffers each endpoint under 10 ps by
  `insert_buffer`, since `repair_timing -hold` re-estimated the worst FF endpoint at 10.8 ps and repaired nothing, is
  on branch `hold-margin` (commit `fd5af03`). On the rebuilt eco result (run `final-7`) it buffered the six endpoints
  and read hold at FF +10.6 ps, at SS +15.1 ps and at TT +18.8 ps, setup +18.1 ps, on its own extraction; `make final`,
  the views and the whole sign-off have not run on that result, so it is not signed off and the branch is not merged.
- The Liberty models carry no derate.
- flow/eco_hold.tcl repeats parts of flow/eco.tcl (repair, legalization, DRT-1231 retry) rather than share them,
  since a change to flow/eco.tcl reruns the eco stage.

## Use

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases.
A rehearsal from a fresh clone of commit `418e776`, with an empty HOME, passed its nine steps in 28 minutes, most of
it synthesis and placement on 7 threads. A second, from a fresh clone of commit `7f58fbc` with every variable but
PATH and an empty HOME cleared, passed seven steps in about 22 minutes and failed `checks` and `checks-cases`, whose
cell models need `FLOW_HOME`; `.ci/run` now sets it to the flow's default, and both steps then passed in that clone.
CI passed on commit `06ba221` in 1,650 s. A third rehearsal, on a new machine from a fresh clone of commit `deb74ce`
with every variable but PATH cleared and an empty HOME, passed all nine steps in 1,558 s (synthesis and placement
905 s).

Stages: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco-hold`,
`make final`,
then
`make views` for the hand-off views (`make views-check` reads them back) and `make signoff` for the whole sign-off and the own checks on the final layout.
A stage reruns only when the content of its inputs changes. `make cts-report`, `make route-report` and
`make final-report` time a stage in both modes. Build results go to `build/`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA (`sta`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh.
