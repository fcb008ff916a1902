Zinnia-VRF specification
========================

Zinnia-VRF is the despreading vector register file of a multi-RAT base-station baseband processor.
It holds chip samples in eight single-port SRAM banks and despreads them with four engines placed next to the banks,
following the bank-local computation and register indirection of the reference paper on processor-in-regfile despreading
for multi-sector HSUPA (sections 4.1 and 4.2).
It is built as one flat ASAP7 hard macro, ``zinnia_vrf``, that closes at 1.0 GHz at the SS corner (0.63 V, 100 C).
Eight copies sit on the baseband die, one beside each DSP core.

The ports, the op encodings, the register map and the cycle-level rules seen at the ports are given in
Zinnia-VRF interface, and the views, pins and budgets for the top in Zinnia-VRF integration notes.

Data flow
---------

The DSP core sends decoded ops on a 64-bit valid/ready port.
Chip samples arrive on a 256-bit AXI4-Stream port and the sample writer stores them in the banks.
Each engine reads one bank of its own bank pair per cycle and accumulates sixteen chips, so the four engines take
64 chip correlations per cycle.
Results leave on a second 256-bit AXI4-Stream port, or are written back into the banks and later gathered.
Configuration and status are on AXI4-Lite in their own clock domain.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Op port
     - ``zvrf_op_port``
     - Two-entry skid buffer whose head is the edge-0 register, so that ``op_ready`` is a flop output, and the wait for a filled half
   * - Issue
     - ``zvrf_issue``
     - Decode, stage valid bits
   * - Map registers
     - ``zvrf_map_regs``
     - 16 maps of eight 9-bit pointers, three read ports and one write port
   * - Stall control
     - ``zvrf_stall``
     - Bank-conflict and FIFO-full compare, one copy of the flag registers for each region
   * - Tile (x4)
     - ``zvrf_tile``
     - One engine, its two banks, its address adders and its copies of the op and code word
   * - Bank (x8)
     - ``zvrf_bank``
     - SRAM wrapper, port multiplexer, read hold register, 32-bit element select
   * - SRAM wrapper
     - ``zvrf_sram_64x256``
     - One ``fakeram7_64x256``, with chip enable held low in scan shift
   * - Engine (x4)
     - ``zvrf_engine``
     - Eight lanes, code-chip distribution, result register
   * - Lane
     - ``zvrf_lane``
     - Code multiply, chip-pair sum, 20-bit I and Q accumulators
   * - Rounding
     - ``zvrf_round``
     - Shift of 0 to 4, round half up, saturate to 16 bits
   * - Gather
     - ``zvrf_gather``
     - One 32-bit element from each bank into a 256-bit word
   * - Sample writer
     - ``zvrf_sample_in``
     - AXI4-Stream slave, two-beat buffer, write pointer, filled and released bits
   * - Write-back
     - ``zvrf_writeback``
     - Bank writes of dumped results and gathered words
   * - Symbol output
     - ``zvrf_symbol_out``
     - 8-word FIFO and the AXI4-Stream master
   * - Configuration
     - ``zvrf_cfg``
     - AXI4-Lite slave and registers on ``cfg_clk``
   * - Clock gate
     - ``zvrf_clock_gate``
     - ASAP7 integrated clock gate with its test enable on ``scan_en``
   * - Reset
     - ``zvrf_reset``
     - Registered, replicated synchronous reset of one domain

Eight lanes are built in each engine (parameter ``LANES``).
The block requirements accept 4 to 8 lanes after trial synthesis, with throughput in proportion.
Only eight reach the goal of 64 chip correlations per cycle, which fixes the choice, and the cell count follows from it.

Ops and addressing
------------------

A despread op reads one word in the even or the odd bank of each pair, so all four engines work on one half at a time.
Every engine receives the same op and the same 32-bit code word in the same cycle.
The sixteen code chips of the op are applied position by position: lane ``l`` multiplies chips ``2l`` and ``2l+1``
by code chips ``2l`` and ``2l+1``, adds the two products and accumulates them.
The multiply by a code chip of +1 or -1 on each part is an exchange and negation of I and Q, so the lanes have adders and no multipliers.

Register indirection follows the reference paper: an operand names a pointer in a map register, bank 0 takes the pointer,
and banks 1 to 7 add offsets that a second map register holds for them.
One op uses up to three maps (source, offset and destination), so the map file has three read ports.
A despread op can advance its source pointer by one row, so back-to-back ops walk through the samples with no map op between them.

A gather reads one 32-bit element in each of the eight banks, at the address that the same rule gives, and sends the
assembled word to the symbol stream or to one bank. This turns despread results spread over the banks into one vector.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - 0
     - Op port head
     - Handshake
   * - 1
     - R1: decoded op and the three map values
     - Decode, three 16-to-1 map reads, post-increment and map write
   * - 2
     - R2: per-bank address, chip enable and write enable, in each tile
     - Transport to the tiles, seven 9-bit adds, conflict compare
   * - 3
     - SRAM
     - Address capture and read
   * - 4
     - R3: engine sample register
     - Read data through the bank wrapper
   * - 5
     - R4: lane pair sums
     - Code multiply and pair sum
   * - 6
     - Accumulators
     - 20-bit add
   * - 7
     - R5: result register
     - Shift, round and saturate
   * - 8
     - Symbol FIFO, write-back
     - Push of stream words, bank write of results

An op reaches its accumulator six cycles after it is issued. The block requirements allow seven, and the DSP core's
issue model relies on a fixed value, so the spare cycle is kept for the R1 cycle rather than used for another stage.
The accumulate uses a parallel-prefix adder, because a ripple adder of 20 bits takes about 0.97 ns at SS.

The 64-bit op leaves R1 in the west column and reaches the four tiles in one cycle.
Each tile registers its own copy in R2, so this transport is the only long wire of the op path and has a full cycle.

Stalls
------

The bank ports are shared by the op pipeline and two writers, the sample writer and the write-back.
Both writers know their bank one cycle before they drive it.
In the cycle two edges before a read, the stall control compares the banks of the op with the banks that the writers
will write at that edge. A match sets the registered stall flags, and in the next cycle every pipeline register,
accumulator, map write and clock-gate enable holds while the writer uses the bank.
The flag also masks the chip enable of the held op in every bank, so that a held op never reads twice.
In the stall cycle the held op is compared again, and every writer yields to it, so an op is held at most once for a
bank conflict (Zinnia-VRF interface, section Stalls, gives the priority at a bank).
The writers and the output side of the symbol FIFO do not hold during a stall, because they are queues that must drain.

The flags are computed from bank masks and counts, a few bits in all.
Each region (issue column, each tile, gather and output) has its own copy of the compare logic and of the flag registers,
so that no flop drives the whole macro, and the copies are kept apart through synthesis.
Most enables are clock-gate enables, so the stall reaches a few hundred gates rather than every flop.
The enable check at each clock gate is the critical path of the stall and is timed like any other path.

Each bank wrapper has a read hold register.
The SRAM drives ``rd_out`` only in the cycle after a read, so a word that R3 does not take because of a stall is kept
in the hold register until R3 takes it. A stall of any length neither loses nor repeats a word in flight.

Symbol FIFO
-----------

The FIFO is checked at its push side, against the words already on their way to it, by the rule of Zinnia-VRF
interface, section Stalls.
The FIFO keeps draining during the stall, so the check cannot deadlock.
The depth of 8 words lets two back-to-back dumps of four words each enter with no stall while the stream is ready.
Gathered words enter at the same stage as dumps, so words leave in op order.

Sample halves
-------------

The sample writer fills one half (four banks of 64 rows, 256 beats) while the engines despread the other.
Each half has a filled bit, set when its last beat is written, and a released bit, set by the read of the last op
that uses it. The writer does not take a beat for a half that is not released, and an op with ``wait_next`` keeps the
next op out of the op port until the named half holds a fill that no op has released. Because ``op_ready`` is a flop
output, the flag is carried by the op before the one that needs the half. This is flow control at the port and not a stall.
The released bit is set at the releasing op's read, after any stall, so the writer can never overwrite a row that is still to be read.

The filled bit alone cannot tell the wait whether a fill is still unread, because it stays set from the release until
beat 0 of the next fill, and the release read comes three or more edges after the op port takes the releasing op.
The op port therefore keeps a spent bit for each half. It is set at the edge that takes a ``DESPREAD`` with ``release``
for that half, and cleared when the writer empties the half again (beat 0 or ``RESTART``). A wait passes on a half that
is filled and not spent, and an op that releases the half that its own ``wait_next`` names waits for the next fill.

A ``RESTART`` releases both halves while releases of earlier ops may still be on their way to their reads, in the op
port, in R1 and R2, or held there by a stall. Such a read must not release the fill that the writer puts into the half
after the ``RESTART``. The sample writer therefore counts the releases that the op port has accepted and that are not
yet read (at most four), and a ``RESTART`` marks every one of them void, including one accepted at the edge at which it
acts. Reads come in op order, so the void releases are the first to reach their reads, and they set no released bit.

With fresh samples at one beat per cycle the engines can take 64 chip correlations per cycle only when each sample is
despread by at least five codes. A half takes 256 beats to fill, and four codes take 256 op cycles, which leaves no
cycle for the hand-over. Five codes take 320 op cycles and cover the fill and the hand-over.
At spreading factor 256, a lane's 256 chips fill both banks of its pair, so such symbols are despread from preloaded
samples across both halves.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Everything except AXI4-Lite
   * - ``cfg_clk``
     - 2.0 ns
     - 10 ns
     - AXI4-Lite and the configuration registers

``cfg_clk`` comes from the chip clock controller and is synchronous to ``core_clk``, with rising edges aligned at the
pins as Zinnia-VRF integration notes, section Clocks, require.
Paths between the clocks are timed as single-cycle paths of 1.0 ns, with no synchronizer.
Every signal that crosses is a level held for at least one ``cfg_clk`` period: configuration values, status values,
each domain's reset state and command toggles. No pulse crosses.
A command is a toggle that the core side compares with its own copy. While either reset is asserted, the core copy
follows the toggle without acting on it, so a reset of either domain never replays a command.
The clock trees of the two clocks are balanced against each other at the registers that cross.

``core_rst_n`` and ``cfg_rst_n`` (Zinnia-VRF interface, section Resets) are each registered at their port and distributed
through replicated reset registers. Every ready and valid output is gated with the earliest registered copy of its reset,
so that no transfer is accepted at the edge where the logic behind it is cleared.
A reset of one domain alone leaves the other running, with the outcomes given in Zinnia-VRF interface, section Resets.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0. In ``shift``, both clocks run at the shift
periods of the table above and ``scan_en`` is free, since it is 1 while the chains shift and falls for each capture.
Sign-off therefore times ``scan_en`` itself in ``shift``, together with the shift and capture paths.
Scan flops replace every flop after the floorplan, since the ASAP7 scan flop has an inverted output only and no
asynchronous reset. There are 16 chains, each in one clock domain, stitched by placement. Their ports and lengths are
given in Zinnia-VRF integration notes, section Scan.
The clock gates take ``scan_en`` on their test enable, and the SRAM wrapper holds chip enable low while ``scan_en`` is 1,
so that shifting never writes a bank.

Floorplan
---------

The outline is a rectangle of about 1.4 to 1.
Its area comes from the first synthesis at 56% utilization, counting standard cells, taps and SRAMs over the core,
with every flop counted as the scan flop that replaces it.
The core is 249.696 x 177.120 um (1.41:1), with the height on a multiple of two rows and the width on the M4 track grid,
and the die adds a margin of 2.16 um on each side (254.016 x 181.440 um, 46,089 um2).

The outline is frozen with the RTL. flow/floorplan.mk holds the core as ``FROZEN_CORE_SIZE``, and the floorplan
derives the core again from the synthesized netlist at 56% (flow/floorplan_size.tcl) and prints the derivation.
The netlist of an ECO can derive a core one grid step wider or narrower, and the frozen core is kept.
The floorplan stops with FLW-0902 when the netlist fills the frozen core to more than half a point from 56%.

.. list-table:: Outline at eight lanes
   :header-rows: 1

   * - Item
     - First synthesis, RTL of ``e1f1e3a``, area um2
     - Frozen RTL, run ``final-10``, area um2
   * - Standard cells of the synthesized netlist (LEF sizes)
     - 11,174
     - 11,190
   * - Scan flops in place of the flops
     - 986 (13,522 flops)
     - 986 (13,523 flops)
   * - Taps (estimate)
     - 145
     - 145
   * - SRAMs (8 x 33.25 x 46.8 um)
     - 12,449
     - 12,449
   * - Total
     - 24,754
     - 24,770
   * - Core at 56%
     - 44,203
     - 44,231

Both give the frozen core once the height and width are rounded.
Measured at the floorplan, with scan flops and taps in, the utilization is 56.00% on the first synthesis
(run ``place-2``).

The SRAMs stand in two rows of four, flush with the north and south core edges.
Tiles 0 and 1 (banks 0 to 3) are in the north row, tiles 2 and 3 (banks 4 to 7) in the south row.
SRAM pins are all on one 46.8 um edge, so the even bank of each pair is mirrored (MY) and the odd bank is not (R0),
and both pin edges face a vertical channel of 25 um between them (``TILE_CHANNEL_WIDTH``). The engine of the pair sits
in that channel and in the part of the middle band next to it. Banks 1 and 2, and banks 5 and 6, stand back to back.

Each SRAM row is placed in the middle of the core (flow/floorplan_plan.tcl), so the west and east columns beside the
SRAM rows each take half of the width that the four SRAMs and the two tile channels leave,
(249.696 - 4 x 33.25 - 2 x 25) / 2 = 33.348 um from the core edge to the first SRAM.
In the floorplan of run ``final-10`` the SRAMs of both rows span x = 35.508 to 218.508 um and the core x = 2.160 to
251.856 um.

The middle band, 177.12 - 2 x 46.8 = 83.5 um high, carries the op and code-word trunk and the sample bus from west to east,
the result bus toward the east, and the gather unit at its centre. The west column holds the op port, issue,
map registers, stall control and sample writer, with the configuration block in its south-west corner.
The symbol FIFO fills the east column.

Each SRAM has 521 signal pins (256 read data, 256 write data, 6 address, write enable, chip enable and clock),
so the mouth of a tile channel carries about 1,040 wires. The channel of 25 um has 694 M3, 520 M5 and 390 M7 tracks,
of which M3 is largely taken by the cells' own wiring, so the wiring that leaves the channel is planned over the
SRAMs on M5 to M7 from the start. This is one of the three budgets watched from the first placement.

The pin sides and layers and the allowed orientations are given in Zinnia-VRF integration notes, section Placement.

Power grid and layers
---------------------

Signals use M1 to M7. The grid has the platform's M1 and M2 rails, sparse M5 and M6 straps, and the main mesh on M8 and M9,
with the block's supply pins on M9. Each SRAM gets M5 straps over its M4 supply pins.
The static IR drop limit is 3% of the supply on each of VDD and VSS (19 mV at 0.63 V), with 3.5 mW for each SRAM.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the port registers and are given in Zinnia-VRF integration
notes, section Port timing.
Every port is registered at its edge, so the block's own part of a port path is a few buffers.
The exceptions are the ready inputs of the output channels (``sym_tready``, ``axil_bready``, ``axil_rready``),
which drive the load enable of their output register directly, so ``sym_tready`` has 1000 - 450 - 30 = 520 ps inside
the block.
Setup uncertainty is 30 ps and hold uncertainty 10 ps, with 5% on-chip variation on cells and nets.
The SRAM Liberty is typical only, so its timing is derated by 10%, and every figure that rests on it is an estimate.

The SRAM inputs need 50 ps of hold at every corner. The SRAM clock pins are clocked ahead of the R2 registers by at
least 60 ps at FF, which is about 110 ps at SS, and the short paths from R2 to the SRAM pins can afford that lead at SS.
A lead set to 60 ps at SS would shrink to about 33 ps at FF, and each of the 2,100 SRAM inputs would need hold buffers.

The R1 cycle (map reads, post-increment and map write) and the accumulate are the two other budgets watched from the
first placement.

Planned size
------------

The planned size is about 91,000 synthesized cells and 106,000 placed cells in the final layout.
It replaces the block requirements' estimate of about 50,000 placed cells, because the eight lanes that 64 chip
correlations per cycle need give that synthesized size, and the clock tree and the hold repair of the layout add about
15,000 cells (tables below).
No other value of ``LANES`` was synthesized.
The placed cells of the final layout must be within 10% of the planned count.

The flat synthesis of the flow renames the combinational cells, so the cells by unit come from a second synthesis
of the same RTL with the same libraries and settings that keeps every module.
The table below was generated by scripts/unit_cells.sh on the design's RTL, the RTL of commit ``fa77da1`` with the ECO patches of eco/.
Each clock gate (``zvrf_clock_gate``, 187 in all) is counted with the unit that holds it, and the SRAM macros
are not counted.

.. list-table:: Synthesized cells by unit, every module kept
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cells
     - Flops
   * - Lane, with its pair sums and adders
     - ``zvrf_lane``
     - 32
     - 32,512
     - 2,048
   * - Rounding
     - ``zvrf_round``
     - 64
     - 28,352
     - 0
   * - Engine, without lanes and rounding
     - ``zvrf_engine``
     - 4
     - 7,680
     - 2,176
   * - Bank, with its read hold register and SRAM wrapper
     - ``zvrf_bank``
     - 8
     - 18,744
     - 2,488
   * - Tile, without engine and banks
     - ``zvrf_tile``
     - 4
     - 6,418
     - 1,536
   * - Symbol output, with the FIFO
     - ``zvrf_symbol_out``
     - 1
     - 11,371
     - 2,351
   * - Map registers
     - ``zvrf_map_regs``
     - 1
     - 8,568
     - 1,152
   * - Issue
     - ``zvrf_issue``
     - 1
     - 1,743
     - 166
   * - Sample writer
     - ``zvrf_sample_in``
     - 1
     - 1,627
     - 559
   * - Gather
     - ``zvrf_gather``
     - 1
     - 1,555
     - 773
   * - Configuration
     - ``zvrf_cfg``
     - 1
     - 475
     - 73
   * - Stall control
     - ``zvrf_stall``
     - 7
     - 469
     - 7
   * - Op port
     - ``zvrf_op_port``
     - 1
     - 402
     - 135
   * - Write-back
     - ``zvrf_writeback``
     - 1
     - 147
     - 60
   * - Reset
     - ``zvrf_reset``
     - 2
     - 28
     - 10
   * - Top level
     - ``zinnia_vrf``
     - 1
     - 18
     - 0
   * - Total, every module kept
     -
     -
     - 120,109
     - 13,534
   * - Total of the flat synthesis (run ``final-14``)
     -
     -
     - 90,162
     - 13,531

The hierarchical total is 33% above the flat one, because logic is neither shared nor removed across the ports of a
kept module, and the small modules that are instantiated many times (rounding, pair sums, adders) pay this most.
The table therefore gives the relative size of the units, and the flat figure is the one that the layout starts from.

The flow then adds the cells below. The counts are those of the stage databases of run ``final-14``, counted as the
own size check counts placed cells (standard cells and tie cells, without taps, fillers and SRAMs).

.. list-table:: Cells added by the flow
   :header-rows: 1

   * - Stage
     - Cells added
     - Cells after the stage
   * - Synthesis, flat
     -
     - 90,162
   * - Floorplan and placement, buffers removed and inserted
     - -90
     - 90,072
   * - Clock tree, with the SRAM clock, ``cfg_clk`` balance and port-register buffers
     - 2,334
     - 92,406
   * - Repair after the tree
     - 6,678
     - 99,084
   * - Repair after global route
     - 2,683
     - 101,767
   * - Eco
     - 3,475
     - 105,242
   * - Hold round to 10 ps
     - 1
     - 105,243
   * - Planned placed count
     -
     - 106,000

The hold round of run ``final-14`` is the signed-off layout, with 105,243 placed cells, 0.7% under the planned count.

Threshold voltages
------------------

LVT is the main threshold voltage and gives the flops and clock buffers. SLVT is used on critical paths only,
at most 32% of the cells.

Verification
------------

A Python reference model (model/zvrf_model.py) gives the result of every op.
The self-checking testbench (tb/) is written from this specification and Zinnia-VRF interface, not from the RTL.
Its runs are short, so that mutants and gate-level runs fit in CI.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Purpose
   * - ``workload``
     - Sustained despreading with streaming samples and five codes per half, and spreading factor 256 from preloaded samples; prints ``FIGURE correlations_per_cycle``
   * - ``stalls``
     - Random conflicts from both writers and symbol back-pressure; each stall cycle delays later results by exactly one cycle, and the latency matches in all engines
   * - ``fifo``
     - Dumps at spreading factors 2, 4 and 8 under random ``sym_tready``
   * - ``halves``
     - Sample gaps and back-pressure, filled and released bits, ``wait_next``, release at the actual read
   * - ``gather``
     - Gathers to the stream and to a bank, at the stated distance after a write
   * - ``maps``
     - Map ops, offsets, post-increment and pointer wrap
   * - ``round``
     - Shift, rounding, saturation and accumulator wrap, on vectors from the reference model
   * - ``ready``
     - Random ready on every output channel, and the register map
   * - ``reset_core``, ``reset_cfg``
     - Each reset alone in mid-traffic, with traffic at the reset edge and an access in the first cycle after it
   * - ``reset_core_command``
     - ``RESTART`` written two ``core_clk`` cycles before a core reset, which must be dropped
   * - ``wait_refill``, ``wait_release``, ``restart_release`` (one run)
     - Ping-pong with the sample source paused at a half boundary, each symbol the despread of the fill waited for; releases in flight, an op that releases the half it waits for, and waits at the edges of beat 0 and of the filled bit.
       Releases taken at or before the edge at which a ``RESTART`` acts, one for each half held by a full FIFO and two read without a stall, must release no fill. Five passes over the next fill of half 0 each give its despread, and the fill after it waits for the release read of the fifth pass
