# Zinnia-VRF

Zinnia-VRF (`zinnia_vrf`) is the despreading vector register file of a multi-RAT base-station baseband processor.
Eight single-port 64 x 256 SRAM banks hold chip samples and results, sixteen map registers turn operand fields into
bank addresses, and four engines, each beside its own bank pair, multiply chips by ±1±j code chips and accumulate them
in eight lanes, for 64 chip correlations per cycle. The block is a flat ASAP7 hard macro at 1.0 GHz at SS with full
scan and clock gating, with a 64-bit valid/ready op port from a DSP core, 256-bit AXI4-Stream for samples and symbols,
and AXI4-Lite for configuration.

<img src="runs/final-14.png" alt="Floorplan of the ECO 2 layout, run final-14" width="800">

Floorplan of the layout of ECO 2 (run `final-14`), drawn by scripts/layout_picture.py from its final DEF. The SRAMs
stand in two rows of four with their pin edges (red) toward the tile channels, where the engines sit. The op port,
issue and map registers are in the west column, the symbol FIFO in the east column and the gather unit in the middle
band.

## Results

**ECO 2 layout: run `final-14`, `SIGNOFF PASS`** (signoff 1.6d), 29 checks passed and five not applicable (frozen,
antenna, rebuilt, levels, record), with every own check and the views check passing. The RTL is release 1.0's, frozen
at commit `fa77da1`, with the patches eco/01_wait_unreleased_fill.patch and eco/02_restart_voids_releases.patch, which
make applies to a copy (build/rtl); the layout is a new run of the flow of release 1.0 on that RTL, with the outline
check of commit `8f6c13f` and the hold round's 20 router passes of commit `bd3505e`.
Run record: [final-14](runs/final-14.rst). Figures through an SRAM rest on its typical-only Liberty and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS | 1.0 ns core_clk, 2.0 ns cfg_clk, 30 ps uncertainty, 5% OCV | +24.1 ps, +166.7 ps at TT, +238.6 ps at FF, TNS 0; shift +4.796 ns (from `scan_en`) | met |
| Hold, every corner | 10 ps uncertainty | +10.1 ps at FF, +12.5 ps at SS, +18.0 ps at TT, in both modes | met |
| `scan_en` in `shift` | 4.0 ns outside, 0 at least | setup +4.796 ns at SS; every one of its 13,726 pins timed (hold +27.5 ps at SS, +32.3 ps at FF, scripts/scan_en_timing.tcl) | met |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over at every corner, worst 304.2 ps at FF | met |
| Port registers against the mean arrival | within 50 ps (core_clk) | 46.7 ps at SS, 34.1 ps at TT, 26.4 ps at FF | met |
| Clock-pin slew at TT | at most 60 ps | 38.0 ps | met |
| SRAM clock lead at FF | at least 60 ps | 66.5 to 83.9 ps (`func` report at BC on the final database) | met |
| Throughput | at least 64 chip correlations per cycle | 64 (bench run `workload`, sign-off `goals`) | met |
| Issue to accumulator | at most 7 cycles | 6 cycles in every engine. Every word without a stall reached `sym_tvalid` 9 cycles after its op issued, less the words of its own dump ahead (final netlist: 1,155 words, 450 to 488 for each engine; synthesized netlist: 1,165; RTL: 280). The accumulators load 3 edges before the word leaves (interface, section Pipeline timing), so this is derived at the ports, not probed inside | met on RTL and both netlists |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 (`gatesim`, 12 runs, four seeds each) | met |
| Utilization at start | 56% | 55.93% | met |
| Outline | die at most 46,089 um2 (locked), about 1.4:1 | core 249.696 x 177.120 um (1.41:1), die 254.016 x 181.440 um (46,089 um2) | met |
| SLVT share | at most 32% of cells | 3.17% | met |
| Placed cells | requirements: about 50,000; planned: 106,000 within 10% | 90,162 synthesized, 105,243 placed (-0.7%) | met against the plan, not the requirements' estimate |
| Static IR drop | at most 3% per rail | 1.37% (9.6 mV) at 87.03 mW (TT, workload) | met |
| Routing, LVS | clean | 0 router violations, LVS clean, 805,911 um of wire | met |
| DRC | clean | 0 markers beyond a stock block's | met |
| Coverage | 90% lines and branches | 100% of 303 lines, 100% of 138 branches | met |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | met |
| Planted faults | the bench runs catch the wait of release 1.0 and the release counted across `RESTART` | 2 of 2 (`faults`) | met |
| Hand-off views | read by another tool | 38 of 38 checks of `make views-check`, five bad cases fail | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, five not applicable | met |

Every figure is from run `final-14`: stage inputs of commit `8f6c13f` through the eco, the hold round, final stage and
views of commit `bd3505e`, and sign-off, the own checks, the lead report and the report scripts on commit `bd3505e`,
which changes no other stage input. The planned size replaces the requirements' estimate of about 50,000 placed
cells, because the eight lanes that 64 chip correlations per cycle need synthesize to about 90,000 cells, and the tree
and hold repair add about 15,000 (the specification, section Planned size). No other `LANES` value was synthesized.
The history of runs is in [Runs](runs/index.rst); release 1.0 (tag `v1.0`, run `final-11`) is described in
[doc/release_notes.rst](doc/release_notes.rst).

## State

RTL freeze: the RTL of commit `fa77da1` in rtl/ is frozen. A change to it is a patch in eco/ with its reason in a
failing test, applied by make to a copy in build/rtl, which the flow, the checks and sign-off read.

Closed:
- The specification, the interface, the design review (every finding names the test or run that covers it) and the
  integration notes for the SoC team.
- RTL of every unit, the Python reference model and the self-checking testbench; every bench run passes on the
  design's RTL and on the synthesized and final netlists.
- ECO 1, the wait on a released fill: a `wait_next` passes only on a fill that no op taken before it, nor the waiting
  op itself, has released. Bench run `test=wait_refill,wait_release` (now with `restart_release`) fails on the frozen RTL ("op_ready is 1 while
  the op port waits for half 0 to be filled") and passes on the design's RTL, and sign-off's `faults` check plants the
  old wait and sees the run fail. The reference model reads rows without any wait, so it holds nothing to mend.
- ECO 2, releases voided by `RESTART`: a `DESPREAD` with `release` accepted at or before the edge at which a
  `RESTART` acts releases no fill, whatever its read meets (eco/02_restart_voids_releases.patch). The sample writer
  counts the releases in flight, and a `RESTART` marks them void. Test
  `restart_release`, in bench run `test=wait_refill,wait_release,restart_release`, fails with the first patch alone
  ("releases held by a full FIFO, taken before a RESTART and read during fill C") and passes with both, and sign-off's
  `faults` check plants the old count (tests/cases/restart_release_counted.patch) and sees the run fail.
- `scan_en` timed at sign-off: the `shift` constraints leave it free, so setup and hold from `scan_en` to the
  scan-enable pins of the 13,531 flops, the 187 clock gates and the eight SRAM chip enables are judged at SS and FF on
  the final extraction, with 4.0 ns outside the block (40% of the shift period). Sign-off's worst setup in `shift` is
  +4.796 ns, from `scan_en`.
- Constraints for `func` and `shift`, and the flow from synthesis through GDS and the hand-off views, rebuilt by make
  from committed files, with `SIGNOFF PASS`, the own checks (four-state reset simulation, scan shift through all 16
  chains, `scan_en` timing, design figures with the size check) and the views check passing. Each own check is seen to
  fail on its bad inputs in tests/cases/.

Open:
- The requirements' estimate of about 50,000 placed cells is not met: the layout has 105,243. The locked planned
  size `cells` (100,000) differs from the specification's planned 106,000 placed cells; sign-off's size check
  counts the synthesized cells against 1.5 times it and passes.
- One control mutant survives, the reset of the op port's `head_valid`. The register drains during any reset of the
  minimum width of four cycles, so no legal test has told it apart.
- A second release of one fill whose read comes after beat 0 of the next fill (held by a stall) releases that next
  fill, and the op port does not count it against the wait. The interface asks for one release per fill; no bench run
  covers the case.
- The bench covers at most two void releases in flight at once, and offers no beat at the edge at which a `RESTART`
  acts. Outside test `restart_release`, the bench masks its `smp_tready` checks around a `RESTART`.
- On the layout of run `final-13`, scripts/scan_en_timing.tcl read the worst hold from `scan_en` at SS as +11.5 ps,
  below sign-off's worst hold of the whole `shift` mode (+17.7 ps); the cause was not found. On this layout the script
  reads +27.5 ps and sign-off's worst `shift` hold is +12.5 ps on another path, so the two do not contradict here.
- The interface gives the core reset edges at which a command is dropped as `W+1` and `W+2`: a simulation of the RTL
  acts on a command written at the last edge of a core reset (`R = W+1`). No bench run covers it.
- Setup at SS is +24.1 ps, against +35.7 ps in release 1.0.
- The SRAM clock lead was measured with the `func` report at BC alone (`make final-report` loads WC and BC and
  reports `shift` and TT as well, 77 minutes); the other parts of that report were not run on this layout.
- The hold round passes on routing markers that touch no net it routed; on this run it left three between a clock
  net and VSS after 5 passes, which sign-off's routing check caught, and 20 passes cleared them. The round itself
  still does not fail on such markers.
- SRAM timing rests on typical-only models, derated by 10%.
- The eco routes every signal net again, because an incremental route meets DRT-1231 (a pin without access point) at
  pins of untouched cells; the cause is not known.
- Crosstalk is not in the sign-off timing, and markers of the stock rules in sign-off's DRC (45,702) are not judged.
- The frozen check has no start: the layout is a new run of the flow, and the database of release 1.0 was not
  rebuilt to compare with it. `signoff run --release` was not run on this layout.
- `duplicates` still pairs flow/scan_stitch.tcl with scripts/check_floorplan.tcl, which trace a flop's clock to its
  port each in its own way, and port lists and declarations of the same shape in flow/ and scripts/.

## Build and test

The test command is `bash .ci/run` (also `make test`). It makes the design's RTL, runs the model self-test, the
function checks through sign-off (lock, design, bench, coverage, mutants), the flow through placement with its
constraint checks, `signoff run --early` on the placed database, the floorplan check and the own checks with their
bad cases. It sets `FLOW_HOME` to the flow's default, which the cell models of the own checks need. From a fresh clone
of commit `aea9a35`, with every variable but PATH and `NUM_CORES=2` cleared and an empty HOME, it passed all ten steps
in 1,687 s (placement 859 s), beside the detailed route of run `final-14`. The later commits change the bench's
latency report, the hold round's pass count and documents.

The stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make eco-hold` and `make final`. A stage reruns only when the content of its inputs changes, and build results go to
`build/`. `make rtl` makes the design's RTL alone. `make cts-report`, `make route-report` and `make final-report` time
a stage in both modes.

`make views` writes the hand-off views (LEF, SPEF, both SDCs, SS and FF Liberty in one session a corner, GDS and
netlist), again only when the final layout, flow/views.tcl or a mode's constraints change. `make views-check` reads
them back. `make signoff` runs the whole sign-off and the own checks on the final layout, and builds the views once for
the views check and its bad cases. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv; the release bars run
apart with `signoff run signoff/zinnia_vrf.toml --release`, since `signoff` takes the two flags only in runs of
their own.

flow/scan_restitch.tcl, which orders the scan chains by clock leaf in the tree stage, is not used by this layout; it
runs in the flow of commit `148ff7e`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, where only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, tclsh, make and patch.
