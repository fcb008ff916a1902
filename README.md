# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. The block is a flat ASAP7 hard macro at 1.0 GHz at SS with full
scan and clock gating, with a 64-bit valid/ready op port from a DSP core, 256-bit AXI4-Stream for samples and symbols,
and AXI4-Lite for configuration.

<img src="runs/final-9.png" alt="Floorplan of release 1.0, run final-11" width="800">

Floorplan of release 1.0 (run `final-11`), drawn by scripts/layout_picture.py from its final DEF; the picture is byte
for byte that of runs `final-9` and `final-10`, whose layouts it repeated. The SRAMs stand in two rows of four with
their pin edges (red) toward the tile channels, where the engines sit. The op port, issue and map registers are in the
west column, the symbol FIFO in the east column and the gather unit in the middle band.

## Results

**Release 1.0: the commit tagged `v1.0`, run `final-11`, `SIGNOFF PASS`**, 28 checks passed and six not
applicable (signoff 1.6d): one uninterrupted `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a fresh clone of
commit `15494a2` with an empty build folder, 3 h 49 min, exit 0, with every own check and the views check passing;
`signoff run signoff/zinnia_vrf.toml --release` then passed on the same build (29 passed). `signoff/pending` is
empty. The release commit differs from `15494a2` in documents only. Run record: [final-11](runs/final-11.rst);
release notes: [doc/release_notes.rst](doc/release_notes.rst). Figures through an SRAM rest on its typical-only
Liberty and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +35.7 ps, +165.4 ps at TT, +231.7 ps at FF, TNS 0; shift +5.422 ns | met |
| Hold, every corner | 10 ps uncertainty | +11.0 ps at FF, +15.8 ps at SS, +21.4 ps at TT, in both modes | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 312.6 ps at FF | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 47.0 ps at SS, 33.7 ps at TT, 28.1 ps at FF | met |
| Clock-pin slew at TT | at most 60 ps | 41.7 ps | met |
| SRAM clock lead at FF | at least 60 ps | 70.1 to 86.8 ps at the eight banks (`make final-report`) | met |
| Throughput | at least 64 chip correlations per cycle | 64 (bench run `workload`, sign-off `goals`) | met |
| Issue to accumulator | at most 7 cycles | 6 cycles under random stalls (bench run `stalls`) | met on RTL and both netlists |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 (`gatesim`, 11 runs) | met |
| Utilization at start | 56% | 56.03% | met |
| Outline | die at most 46,089 um2 (locked), about 1.4:1 | core 249.696 x 177.120 um (1.41:1), die 254.016 x 181.440 um (46,089 um2) | met |
| SLVT share | at most 32% of cells | 4.69% | met |
| Placed cells | requirements: about 50,000; planned: 106,000 within 10% | 90,664 synthesized, 105,718 placed (-0.3%) | met against the plan, not the requirements' estimate |
| Static IR drop | at most 3% per rail | VDD 1.46%, VSS 1.34% at 87.10 mW (TT, workload) | met |
| Routing, LVS | clean | 0 violations, opens and shorts in 107,390 signal nets, 810,678 um of wire | met |
| DRC | clean | 0 markers beyond a stock block's, in 99 of 494 windows | met |
| Coverage | 90% lines and branches | 100% of 294 lines, 100% of 130 branches | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check`, five bad cases fail | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, six not applicable; `--release` 29 passed | met |

Every figure is from run `final-11` on commit `15494a2`; run `final-10` on commit `b47ccb5`, before the eco's and the
views' shared procedures, gave the same figures. The planned size replaces the requirements' estimate of
about 50,000 placed cells, because the eight lanes that 64 chip correlations per cycle need synthesize to 90,664
cells, and the tree and hold repair add about 15,000 (the specification, section Planned size). No other `LANES`
value was synthesized. The history of runs is in [Runs](runs/index.rst).

## State

RTL freeze: the RTL of commit `fa77da1` is frozen. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- The specification, the interface, the design review (every finding names the test or run that covers it) and the
  integration notes for the SoC team.
- RTL of every unit, the Python reference model and the self-checking testbench; every bench run passes on the RTL
  and on the synthesized and final netlists.
- Constraints for `func` and `shift`, and the flow from synthesis through GDS and the hand-off views, rebuilt in one
  `make signoff` from an empty build folder (`final-11`), with `SIGNOFF PASS`, the own checks (four-state reset
  simulation, scan shift through all 16 chains, design figures with the size check) and the views check passing.
  Each own check is seen to fail on its bad inputs in `tests/cases/`.
- Release 1.0 (tag `v1.0`), with its release notes.

Open:
- The requirements' estimate of about 50,000 placed cells is not met: the layout has 105,718. The locked planned
  size `cells` (100,000) differs from the specification's planned 106,000 placed cells; sign-off's size check
  counts the synthesized cells against 1.5 times it and passes.
- One control mutant survives, the reset of the op port's `head_valid`. The register drains during any reset of the
  minimum width of four cycles, so no legal test has told it apart.
- SRAM timing rests on typical-only models, derated by 10%.
- The eco routes every signal net again, because an incremental route meets DRT-1231 (a pin without access point) at
  pins of untouched cells; the cause is not known. The hold round releases the wires around such a pin and routes
  again.
- 12,723 hold buffers, 7,752 of them on shift paths only; 7,530 of the 9,043 scan links with hold buffers cross
  clock leaves (`final-11`). Ordering the chains by clock leaf is a later job.
- Crosstalk is not in the sign-off timing, and markers of the stock rules in sign-off's DRC (46,280) are not judged.
- `duplicates` still pairs flow/scan_stitch.tcl with scripts/check_floorplan.tcl, which trace a flop's clock to its
  port each in its own way: the floorplan check keeps its own tracing so that it shares no code with the stage that
  it checks. Its other pairs in flow/ and scripts/ are port lists and declarations of the same shape (the idle
  wrapper of the own checks against the RTL), and the SRAM models of the four-state simulation and of the bench,
  which share their ports but not their behaviour (unknown against random data outside a read).

## Build and test

The test command is `bash .ci/run` (also `make test`). It runs the model self-test, the function checks through
sign-off (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks,
`signoff run --early` on the placed database, the floorplan check and the own checks with their bad cases. It sets
`FLOW_HOME` to the flow's default, which the cell models of the own checks need. From a fresh clone of commit
`15494a2`, with every variable but PATH cleared and an empty HOME, it passed all nine steps in 1,309 s (placement
791 s), after run `final-11`.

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
