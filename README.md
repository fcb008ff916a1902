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

**Signed-off run: `final-7`, hold round to 10 ps, `SIGNOFF PASS`**, 28 checks passed and six not applicable. The
layout is the rebuild of `final-7` from an empty build folder through the eco (checkout of `fd5af03`), with the hold
round of commit `b2c3e65` run again on it, and the final report, views, own checks and views check by `make signoff`
in that checkout. Sign-off is `signoff run signoff/zinnia_vrf.toml --record` with the configuration of commit
`c406db6`, run apart from `make signoff` because its first run was stopped for memory. Run record:
[final-7](runs/final-7.rst). `signoff/pending` is empty.

Figures come from that run unless another run is named. Figures through an SRAM rest on its typical-only Liberty and
are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +18.1 ps, +167.1 ps at TT, +231.9 ps at FF, TNS 0; shift +5.416 ns | `final-7` | met |
| Hold, every corner | 10 ps uncertainty | +10.6 ps at FF, +15.1 ps at SS, +18.8 ps at TT, in both modes | `final-7` | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 295.1 ps at FF | `final-7` | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 45.5 ps at SS, 34.7 ps at TT, 29.6 ps at FF (957 registers) | `final-7` | met |
| Clock-pin slew at TT | at most 60 ps | 58.5 ps, 0 of 13,523 pins over | `final-7` | met |
| SRAM clock lead at FF | at least 60 ps | 70.1 to 90.2 ps at the eight banks, routed (stage report at FF) | `final-6`, same tree | met |
| Throughput | at least 64 chip correlations per cycle | 64 (bench run `workload`, sign-off `goals`) | `final-7` | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | `final-7` | met on RTL and both netlists |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 (`gatesim`, 11 runs) | `final-7` | met |
| Utilization at start | 56% | 56.03%, 60.11% after the eco and its round | `final-7` | met |
| Outline | die at most 46,089 um2 (locked), about 1.4:1 | core 249.696 x 177.120 um (1.41:1), die 254.016 x 181.440 um (46,089 um2) | `final-7` | met |
| SLVT share | at most 32% of cells | 4.67% | `final-7` | met |
| Placed cells | requirements: about 50,000; planned: 106,000 within 10% | 90,664 synthesized, 106,007 placed | `final-7` | met against the plan |
| Static IR drop | at most 3% per rail | VDD 1.48%, VSS 1.35% at 87.16 mW (TT, workload) | `final-7` | met |
| Routing, LVS | clean | 0 violations, opens and shorts, 810,820 um of wire, 0 wires missing from the GDS | `final-7` | met |
| DRC | clean | 0 markers beyond a stock block's, in 99 of 494 windows | `final-7` | met |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | `final-7` | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | `final-7` | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check`, five bad cases fail | `final-7` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, six not applicable | `final-7` | met |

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
- `SIGNOFF PASS` on the hold round to 10 ps of `final-7`, with hold at least 10 ps at every corner in both modes.
- Rebuild from committed files: `make eco` from an empty build folder on a new machine reproduced the layouts of the
  earlier passes in every printed figure (`final-7`).
- Own checks on the final layout (four-state reset simulation, scan shift through all 16 chains, design figures with
  the size check) and the views check, each seen to fail on its bad inputs in `tests/cases/`.

Open:
- `make signoff` has not passed as a whole from an empty build folder on one commit, and release 1.0 waits for that
  run. Run `final-9` (commit `90d4b84`, 14 threads) rebuilt synthesis through the eco from an empty build folder in
  2 hours 23 minutes, against about 4 hours 42 minutes before (tree 6 minutes, global route 18, detailed route 44,
  eco 63), and stopped in the hold round: one register clock pin, 82 um from its clock leaf, read 65.0 ps at TT
  against the limit of 60. Commit `dfa781d` gives such a pin a clock buffer of its own, but the round's route of two
  passes then met DRT-1231 and left 18 violations on its own nets, which a later router call in the same session did
  not clear. The round of commit `b94f371` routes in one call of up to six passes: on the same eco result it ended
  with no violation at all, the spacing markers on clock nets included, hold +11.0 ps at FF and the clock pin at
  41.7 ps on its own extraction ([final-9](runs/final-9.rst)). Final, views and sign-off have not run on it.
- An incremental eco, which would replace the eco's full route, met DRT-1231 (a pin without access point) in the
  router's third pass, as in `final-3`, and with two passes it left 41 violations on its own nets (`final-8`). The
  hold round meets the same error at the scan-enable pins of untouched registers (`final-8`, `final-9`).
- The layout of record (`final-7`) keeps 432 metal spacing markers on M1 and M2 under the clock tree's non-default
  rule, which its hold round reported after its two router passes: at the pins of the gated trees' root nets, at 18
  to 34 nm against the rule's 36 nm, and at least the default spacing, so sign-off's DRC passes and extraction holds
  their coupling; crosstalk on them is not in the sign-off timing. The router's pass 3 clears them (`final-9`), so
  the round of `b94f371` leaves none; a layout with that round is not signed off yet.
- 13,010 hold buffers in the layout: 7,798 on shift paths, 2,146 on functional paths and 2,625 on both, and 7,531
  of the 9,043 scan links with hold buffers cross clock leaves (`final-7`). Ordering the chains by clock leaf is a
  later job.
- One control mutant survives, the reset of the op port's `head_valid`. The register drains into R1 during any reset
  of the minimum width of four cycles, so no legal test can tell it apart.
- The eco and its hold round share flow/eco_common.tcl (cell records, delay cells, legalization, the route with its
  DRT-1231 retries); the eco's part through its full route gave the same cells and nets as before (3,064 new cells,
  23,088 nets on the detailed route of `final-7`). Their last steps (antennas, fill, database, extraction) are
  still written twice, and so are the port lists of the two own-check testbenches.
- The locked planned size `cells` (100,000) differs from the specification's planned 106,000 placed cells; sign-off's
  size check counts 85,596 cells against 1.5 times it and passes.
- The hand-off views, their check and the integration notes' figures are those of `final-7`. The integration notes
  now give the clock insertion and the spread between registers at SS, TT and FF (scripts/clock_insertion.tcl, one
  corner a session).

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
