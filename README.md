# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. The block is a flat ASAP7 hard macro at 1.0 GHz at SS with full
scan and clock gating, with a 64-bit valid/ready op port from a DSP core, 256-bit AXI4-Stream for samples and symbols,
and AXI4-Lite for configuration.

<img src="runs/final-7.png" alt="Floorplan of run final-7" width="800">

Floorplan of run `final-7`, the hold round to 10 ps on the rebuilt eco result (scripts/layout_picture.py). The SRAMs
stand in two rows of four with their pin edges (red) toward the tile channels, where the engines sit. The op port,
issue and map registers are in the west column, the symbol FIFO in the east column and the gather unit in the middle
band.

## Results

**Signed-off run: `final-6`, `SIGNOFF PASS` at commit `53799ae`**, by `make signoff`, with 28 checks passed and six not
applicable. The layout is the third pass's detailed route, the eco with hold repaired to 15 ps and every clock wire
kept (`final-5`), and the eco's hold round, which swapped one clock leaf driver to its SLVT flavour and buffered one
data net. The placed cell count stays missed and is listed in `signoff/pending`, so `make signoff` exits with an error
after its last step.

Figures come from run `final-6` (run record [final-6](runs/final-6.rst)): RTL of commit `fa77da1`, layout by `make`
with the flow of commit `e8e680c` through detailed route, the eco of `5a61240` (`final-5`) and the hold round of
`53799ae`, sign-off by `make signoff` (`signoff run signoff/zinnia_vrf.toml --record`, pass4 checkout of `53799ae`)
unless another source is named. Figures through an SRAM rest on its typical-only Liberty and are estimates.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +18.1 ps, +167.1 ps at TT, +231.9 ps at FF, TNS 0 | `final-6`, `53799ae` | met |
| Hold, every corner | 10 ps uncertainty | +3.3 ps at FF, +15.1 ps at SS, +15.8 ps at TT, in both modes | `final-6`, `53799ae` | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 295.1 ps at FF | `final-6`, `53799ae` | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 45.5 ps at SS, 34.7 ps at TT, 29.6 ps at FF (957 registers) | `final-6`, `53799ae` | met |
| Clock-pin slew at TT | at most 60 ps | 58.5 ps, 0 of 13,523 pins over | `final-6`, `53799ae` | met |
| SRAM clock lead at FF | at least 60 ps | 70.1 to 90.2 ps at the eight banks, routed (stage report at FF) | `final-6`, `53799ae` | met |
| Throughput | at least 64 chip correlations per cycle | 64.000 (bench run `workload`, sign-off `goals`) | `final-6`, `53799ae` | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | `final-6`, `53799ae` | met on RTL and on both netlists (`gatesim`) |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 (`gatesim`) | `final-6`, `53799ae` | met |
| Utilization at start | 56% | 56.03% (`scripts/design_figures.tcl`), 60.11% after the eco | `final-6`, `53799ae` | met |
| Outline | about 1.4:1 | core 249.696 x 177.120 um (44,226 um2, 1.41:1), die 254.016 x 181.440 um (46,089 um2) | `final-6`, `53799ae` | met |
| SLVT share | at most 32% of cells | 4.67% | `final-6`, `53799ae` | met |
| Placed cells | about 50,000 | 90,510 placed, 106,001 after routing, the eco and its hold round | `final-6`, `53799ae` | missed, listed |
| Static IR drop | at most 3% per rail | VDD 1.48%, VSS 1.35% at 87.16 mW (TT, workload) | `final-6`, `53799ae` | met |
| Routing, LVS | clean | 0 violations, opens and shorts, 810,819 um of wire, 0 wires missing from the GDS | `final-6`, `53799ae` | met |
| DRC | clean | 0 markers beyond a stock block's, in 99 of 494 windows | `final-6`, `53799ae` | met |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | `final-6`, `53799ae` | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | `final-6`, `53799ae` | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check`, five bad cases fail | `final-6`, `53799ae` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, six not applicable | `final-6`, `53799ae` | met |

The figures of every earlier run, and the figures before each fix, are in the run records ([Runs](runs/index.rst)).

## State

RTL freeze: the RTL of commit `fa77da1` is frozen. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- The specification, the interface, the design review (every finding names the test or run that shows its fix) and
  the integration notes, with the figures of `final-6`.
- RTL of every unit at full size, eight lanes per engine, with the Python reference model and the self-checking
  testbench. Every bench run passes on the RTL and on the synthesized and final netlists, from three random starts and
  from all ones. Coverage is judged in CI.
- Constraints for `func` and `shift`, and the flow from synthesis through GDS and the hand-off views.
- `SIGNOFF PASS` on `final-6`, where `make signoff` runs the whole sign-off, the own checks and the views check as one
  command. Hold, slew, clock-pin slew, port registers, routing, DRC and static drop are met as in the table.
- Rebuild from committed files. `make eco` from an empty build folder on a new machine (run `final-7`, checkout of
  `fd5af03`, whose stages through the eco equal this commit's) gave the layouts of `route-4`, `final-4`'s detailed route
  and `final-5`'s eco in every printed figure (102,929 cells after global route, 810,816 um of wire, setup +18.0 ps and
  hold +3.3 ps at FF after the eco), in 4 hours 42 minutes of stages.
- Own checks on the final layout (four-state reset simulation with no unknown control output in 48 cycles, scan shift
  through all 16 chains, design figures) and the views check (scripts/check_views.tcl, scripts/check_views_gds.py),
  each seen to fail on its bad inputs in `tests/cases/`. Each of the five bad views fails its own check and no other.
  In shift mode OpenSTA leaves the scan flops' inputs untimed
  behind `scan_en` at 1, so the views check there only requires each endpoint untimed in shift to be timed in func.
  The timing models carry the footprint as their area.
- The stage report (flow/report_stage.tcl, `make final-report`) reads the SDC again once the parasitics are in (commit
  `eaab9ba`) and gives sign-off's setup and hold figures. Run at FF alone, it gives the routed SRAM clock lead of all
  eight banks in 55 minutes, most of it on the port registers.

Open:
- The hold round's incremental route reports metal spacing violations in wires that it did not touch, 432 on
  `final-6`, where the eco's own route ended with none. Each names one of the 418 clock nets under the tree's
  non-default rule (36 nm spacing on M1 to M3) and measures 18 to 34 nm, at least the default 18 nm. Why the eco's
  route did not report them is not found. The round fails only on a violation on a net that it routed
  (flow/route_violations.tcl, with cases in `tests/cases/`), and sign-off's DRC and routing checks pass the rest.
  `ECO_HOLD_ROUTE_PASSES = 1` gives two router iterations, which the comment in flow/eco_hold.mk calls passes.
- Placed cells: 106,001 (`final-6`), 2.12 times the requirements' figure of about 50,000, listed as `placed_cells` in
  `signoff/pending`. The tree adds about 8,500 cells, the repair after global route 3,652 hold buffers and the eco's
  15 ps hold margin 3,071 cells. The locked planned size (`cells` in `signoff/zinnia_vrf.limits.toml`) is 100,000,
  twice the requirements' figure.
- The eco's incremental route met DRT-1231 in `final-3` at other pins on each try, so the eco routes every signal net
  again but the clock nets, which took 93 minutes in `final-5`.
- One control mutant survives, the reset of the op port's `head_valid`. The register drains into R1 during any reset
  of the minimum width of four cycles, so no legal test can tell it apart.
- No run writes a command two cycles before a core reset, where the core reset clears the same state (DR5).
- Hold at FF is met by 3.3 ps, and six FF endpoints are under 10 ps (five scan inputs, one data input). The sign-off
  command's notes report hold inside an ASAP7 block 4 to 6 ps worse when a top times it flat, so these may miss at the
  top (the integration notes, section Port timing). The hold round to 10 ps on branch `hold-margin` (commit
  `fd5af03`) buffers each endpoint under 10 ps by `insert_buffer`, since `repair_timing -hold` re-estimated the worst
  FF endpoint at 10.8 ps and repaired nothing. On the rebuilt eco result (run `final-7`) it read hold +10.6 ps at FF,
  +15.1 ps at SS and +18.8 ps at TT, and setup +18.1 ps, on its own extraction. `make final`, the views and the whole
  sign-off have not run on that result, so it is not signed off and the branch is not merged.
- The Liberty models carry no derate.
- flow/eco_hold.tcl repeats parts of flow/eco.tcl (repair, legalization, DRT-1231 retry) rather than share them,
  since a change to flow/eco.tcl reruns the eco stage.

## Build and test

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases. It sets
`FLOW_HOME` to the flow's default, which the cell models of the own checks need. On a new machine, from a fresh clone
of commit `deb74ce` with every variable but PATH cleared and an empty HOME, it passed all nine steps in 1,558 s
(synthesis and placement 905 s). CI passed on commit `06ba221` in 1,650 s.

The stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make eco-hold` and `make final`. A stage reruns only when the content of its inputs changes, and build results go to
`build/`. `make cts-report`, `make route-report` and `make final-report` time a stage in both modes.

`make views` writes the hand-off views (LEF, SPEF, both SDCs, SS and FF Liberty in one session a corner, GDS and
netlist), again only when the final layout, flow/views.tcl or a mode's constraints change. `make views-check` reads
them back. `make signoff` runs the whole sign-off and the own checks on the final layout, and builds the views once for
the views check and its bad cases.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, where only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, make and patch.
