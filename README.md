# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. The block is a flat ASAP7 hard macro at 1.0 GHz at SS with full
scan and clock gating, with a 64-bit valid/ready op port from a DSP core, 256-bit AXI4-Stream for samples and symbols,
and AXI4-Lite for configuration.

<img src="runs/final-9.png" alt="Floorplan of run final-9" width="800">

Floorplan of run `final-9` (scripts/layout_picture.py on its final DEF). The SRAMs stand in two rows of four with
their pin edges (red) toward the tile channels, where the engines sit. The op port, issue and map registers are in
the west column, the symbol FIFO in the east column and the gather unit in the middle band.

## Results

**Signed-off run: `final-9`, `SIGNOFF PASS`**, 28 checks passed and six not applicable (signoff 1.6d). Synthesis
through the eco was built from an empty build folder by `make signoff` on commit `90d4b84`; the hold round, final
stage, views, own checks and views check by `make signoff` on commit `b94f371` in the same build folder (the stage
hashes through the eco are the same at both commits), and sign-off by `signoff run signoff/zinnia_vrf.toml --record`
on that build. It is not one uninterrupted `make signoff` on one commit. Run record: [final-9](runs/final-9.rst).
`signoff/pending` is empty.

Figures come from that run unless another run is named. Figures through an SRAM rest on its typical-only Liberty and
are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +35.7 ps, +165.4 ps at TT, +231.7 ps at FF, TNS 0; shift +5.422 ns | `final-9` | met |
| Hold, every corner | 10 ps uncertainty | +11.0 ps at FF, +15.8 ps at SS, +21.4 ps at TT, in both modes | `final-9` | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 312.6 ps at FF | `final-9` | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 47.0 ps at SS, 33.7 ps at TT, 28.1 ps at FF (957 registers) | `final-9` | met |
| Clock-pin slew at TT | at most 60 ps | 41.7 ps, 0 of 13,523 pins over | `final-9` | met |
| SRAM clock lead at FF | at least 60 ps | 71.9 to 78.1 ps at the eight banks after the tree's trims (tree stage at FF, placement estimates) | `final-9` | met |
| Throughput | at least 64 chip correlations per cycle | 64 (bench run `workload`, sign-off `goals`) | `final-9` | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | `final-9` | met on RTL and both netlists |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 (`gatesim`, 11 runs) | `final-9` | met |
| Utilization at start | 56% | 56.03%, 60.05% after the eco and its round | `final-9` | met |
| Outline | die at most 46,089 um2 (locked), about 1.4:1 | core 249.696 x 177.120 um (1.41:1), die 254.016 x 181.440 um (46,089 um2) | `final-9` | met |
| SLVT share | at most 32% of cells | 4.69% | `final-9` | met |
| Placed cells | requirements: about 50,000; planned: 106,000 within 10% | 90,664 synthesized, 105,718 placed (-0.3%) | `final-9` | met against the plan |
| Static IR drop | at most 3% per rail | VDD 1.46%, VSS 1.34% at 87.10 mW (TT, workload) | `final-9` | met |
| Routing, LVS | clean | 0 violations, opens and shorts in 107,390 signal nets, 810,678 um of wire | `final-9` | met |
| DRC | clean | 0 markers beyond a stock block's, in 99 of 494 windows | `final-9` | met |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | `final-9` | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | `final-9` | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check`, five bad cases fail | `final-9` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, six not applicable | `final-9` | met |

The planned size replaces the requirements' estimate of about 50,000 placed cells, because the eight lanes that 64
chip correlations per cycle need synthesize to 90,664 cells, and the tree and hold repair add about 15,000 (the
specification, section Planned size). No other `LANES` value was synthesized. The earlier runs and the figures before
each fix are in the run records ([Runs](runs/index.rst)).

## State

RTL freeze: the RTL of commit `fa77da1` is frozen. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- The specification, the interface, the design review (every finding names the test or run that covers it) and the
  integration notes, which give the derates that a top applies to the timing models (scripts/model_derate.tcl).
- RTL of every unit at full size with the Python reference model and the self-checking testbench. Every bench run
  passes on the RTL and on the synthesized and final netlists, from three random starts and from all ones, among
  them `reset_core_command`, a command written two cycles before a core reset (DR5).
- Constraints for `func` and `shift`, and the flow from synthesis through GDS and the hand-off views. The outline is
  frozen with the RTL: the floorplan stops if the derivation at 56% gives another core.
- `SIGNOFF PASS` on `final-9`, with hold at least 10 ps at every corner in both modes and no routing violation or
  spacing marker left by the hold round's route.
- Rebuild from committed files: `make eco` from an empty build folder on a new machine reproduced the layouts of the
  earlier passes in every printed figure (`final-7`).
- Own checks on the final layout (four-state reset simulation, scan shift through all 16 chains, design figures with
  the size check) and the views check, each seen to fail on its bad inputs in `tests/cases/`.

Open:
- `make signoff` has not passed as one uninterrupted run from an empty build folder on one commit, and release 1.0
  waits for that run. `final-9` rebuilt synthesis through the eco from an empty build folder in 2 hours 23 minutes
  (commit `90d4b84`; tree 6 minutes, global route 18, detailed route 44, eco 63) and stopped twice in the hold round:
  a register clock pin 82 um from its leaf read 65.0 ps at TT (mended in `dfa781d` by a clock buffer of its own),
  and the round's route of two passes left 18 violations on its own nets after a DRT-1231, which a later router call
  in the same session did not clear (mended in `b94f371` by one call of up to six passes). The third `make signoff`
  then ran the round (42 minutes), final, views and the checks; its sign-off step stopped because `--record` and
  `--release` cannot be given together, and sign-off ran apart with `--record`. About 4 hours 30 minutes for a
  clean run on one commit are now expected.
- An incremental eco, which would replace the eco's full route, met DRT-1231 (a pin without access point) in the
  router's third pass, as in `final-3`, and with two passes it left 41 violations on its own nets (`final-8`). The
  hold round meets the same error at the scan-enable pins of untouched registers (`final-8`, `final-9`).
- Spacing markers under the clock tree's non-default rule: the hold rounds of two router passes left about 430 on M1
  and M2 (`final-7`: 432, at 18 to 34 nm against the rule's 36 nm and at least the default spacing). The router's
  pass 3 clears them, and the round of `b94f371` left none in `final-9`. Sign-off's DRC holds nets with a
  non-default rule to the LEF's spacing only, so it does not judge the rule itself.
- 12,723 hold buffers in the layout: 7,752 on shift paths, 1,955 on functional paths, 2,554 on both and 462 on port
  inputs, and 7,530 of the 9,043 scan links with hold buffers cross clock leaves (`final-9`). Ordering the chains by
  clock leaf is a later job.
- One control mutant survives, the reset of the op port's `head_valid`. The register drains into R1 during any reset
  of the minimum width of four cycles, so no legal test can tell it apart.
- The eco and its hold round share flow/eco_common.tcl (cell records, delay cells, legalization, the route with its
  DRT-1231 retries); the eco's part through its full route gave the same cells and nets as before (3,064 new cells,
  23,088 nets on the detailed route of `final-7`). Their last steps (antennas, fill, database, extraction) are
  still written twice, and so are the port lists of the two own-check testbenches.
- The locked planned size `cells` (100,000) differs from the specification's planned 106,000 placed cells; sign-off's
  size check counts 85,596 cells against 1.5 times it and passes.
- The integration notes' figures are those of `final-9`: the model derates and boundary paths
  (scripts/model_derate.tcl on its views: late 1.07 / 1.08 and early 0.76 / 0.78 at SS / FF) and the clock insertion
  and register spread at SS, TT and FF (scripts/clock_insertion.tcl); the scan chain lengths are those of `final-7`.
  These are the figures of a build that spans three commits, not of a release.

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
the views check and its bad cases. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv; the release bars run
apart with `signoff run signoff/zinnia_vrf.toml --release`, since `signoff` takes the two flags only in runs of
their own.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, where only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, make and patch.
