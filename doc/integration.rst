Zinnia-VRF integration notes
============================

``zinnia_vrf`` is delivered as a flat hard macro. Every view below comes from ``make views`` on the final layout and
is written to ``build/views/``. Figures in this document are those of run ``final-6``, the signed-off layout, unless
another run is named.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``zinnia_vrf.gds``
     - Layout, with the SRAM abstracts and the standard cells merged
     - The flow's final stage (``make final``)
   * - ``zinnia_vrf.lef``
     - Abstract: class ``BLOCK``, pins, and obstructions on every occupied layer from M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``zinnia_vrf.v``
     - Final netlist, with scan and the clock tree
     - The flow's final stage (``make final``)
   * - ``zinnia_vrf.spef``
     - Parasitics extracted from the final layout
     - ``extract_parasitics`` with the platform's extraction rules
   * - ``zinnia_vrf_ss.lib``, ``zinnia_vrf_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``write_timing_model`` on the ``func`` constraints and the SPEF, each in a session with one corner loaded
   * - ``zinnia_vrf_func.sdc``, ``zinnia_vrf_shift.sdc``
     - The block's constraints for each mode
     - ``write_sdc``, as OpenSTA resolved them on the routed clock tree with the SPEF read first

``make views-check`` reads the views back in OpenROAD, OpenSTA, Yosys and KLayout. It passed all 38 of its checks on
the views of ``final-6``.

Placement
---------

The footprint is the die given in Zinnia-VRF specification, section Floorplan, and the timing models give it as the
cell area.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - ``op_*`` in the middle band, ``smp_tdata`` split over the upper and lower SRAM rows
     - M4
   * - East
     - ``sym_*``, in the same arrangement
     - M4
   * - South, under the west column
     - ``axil_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_*``
     - M5
   * - Over the core
     - ``VDD`` and ``VSS`` straps
     - M9

The op port and the sample stream face the DSP core, so an instance is placed as drawn (R0) or mirrored about the
x axis (MX). A copy mirrored about the y axis puts these pins on the far side. The abstract obstructs every layer
over the whole die, so the top routes no signal across the block.

Clocks
------

``core_clk`` and ``cfg_clk`` must arrive at their pins with rising edges aligned. The block times the paths between
the two domains as single-cycle paths of 1.0 ns with no synchronizer, and balances its own two trees against each
other from the pins to the registers that cross (Zinnia-VRF specification, section Clocks and resets). A skew between
the two pins at the top therefore adds directly to those paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion delay at SS
     - Insertion delay at FF
     - Skew at FF
   * - ``core_clk``
     - 13,448
     - 211.3 to 480.9 ps
     - 202.9 to 272.6 ps, mean 250.5 ps
     - 69.7 ps
   * - ``cfg_clk``
     - 75
     - 379.2 to 439.7 ps
     - 227.8 to 229.7 ps, mean 228.9 ps
     - 1.9 ps

The SS figures come from the design figures of ``make signoff`` (report_clock_latency over every clock pin, the
SRAMs' included, with the derates of the ``func`` constraints). The FF figures come from the stage report of the
final layout at FF in ``func`` and cover the registers alone, midway between their early and late arrival, and the
skew at FF is the spread of that range. The SS range includes the SRAM clock pins, which lead their registers by
design, so it gives no register skew at SS. No figure at TT is given.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers. Each input has its maximum delay
outside the block and a minimum of 0, and each output allows the same maximum outside. The timing models carry the
block's side of these paths, clock insertion included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``op_*``
     - ``core_clk``
     - 400 ps
   * - ``smp_*``
     - ``core_clk``
     - 500 ps
   * - ``sym_*``
     - ``core_clk``
     - 450 ps
   * - ``axil_*``
     - ``cfg_clk``
     - 900 ps
   * - ``core_rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 400 ps (40% of the period)
   * - ``cfg_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 800 ps (40% of the period)

``sym_tready``, ``axil_bready`` and ``axil_rready`` drive the load enable of their output register directly, so the
top must not register them on the way in. Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R`` and outputs
loaded with 10 fF. The latest clock-to-output arc is 655.0 ps in the SS model and 418.0 ps in the FF model.

Hold margin
-----------

Hold inside the block is met by 3.3 ps at FF, on a scan path from ``u_symbol_out.sym_tdata[109]`` to a lane
accumulator of tile 3. Six endpoints at FF are under 10 ps, five of them scan inputs and one a data input. The
sign-off command's notes on closing report hold inside an ASAP7 block read 4 to 6 ps worse by a top that times it
flat than by the block alone, so these endpoints may miss hold at such a top. A top that times the block flat at
FF should repair them there; the block's own hold round to 10 ps has not been run on this layout.

Derates
-------

The timing models carry no on-chip variation. The block itself is signed off with 5% derates, early and late, on
cells and nets, and 10% on the SRAM cells, whose Liberty is typical only. The top applies its own derate to the
model, for example ``set_timing_derate -late -cell_delay 1.05 [get_lib_cells zinnia_vrf_ss/zinnia_vrf]``. Every
figure through an SRAM is an estimate.

Power
-----

The supply pins are ``VDD`` and ``VSS``, twelve M9 straps each. The block draws 87.16 mW at TT on the bench's
sustained workload, 51.97 mW of it in the SRAMs by their typical Liberty. The drop analysis takes each SRAM at the
power that Zinnia-VRF specification, section Power grid and layers, gives. With ideal supplies on the twelve straps
of each rail, the block's own static drop is 1.48% on ``VDD`` (10.4 mV) and 1.35% on ``VSS`` (9.4 mV).
The specification's limit of 3% a rail is shared between the levels, so the top's grid has 1.52% on ``VDD`` and
1.65% on ``VSS`` to the block's pins.

Resets
------

Either reset can be asserted alone, and the other domain keeps running. The minimum width, the state of the ports
during a reset, the idle AXI4-Lite master that a configuration reset alone needs, and the cycle-level outcomes are
given in Zinnia-VRF interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Cleared
     - Kept
   * - ``core_rst_n``
     - Pipeline, op port, sample writer, write-back, symbol FIFO, accumulators and map registers, and the halves set
       as after power-up
     - Bank contents and configuration registers, and the ``cfg_clk`` domain runs on
   * - ``cfg_rst_n``
     - ``SMP_CFG`` and ``SCRATCH``
     - The core domain runs on

Scan
----

The chains run from ``scan_in[n]`` to ``scan_out[n]`` and shift with ``scan_en`` at 1 and both clocks at the
``shift`` period of Zinnia-VRF specification, section Clocks and resets.
The ASAP7 scan flop has an inverted output only, so a chain with an odd number of flops inverts its data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverted
   * - 0 to 13
     - ``core_clk``
     - 897
     - yes
   * - 14
     - ``core_clk``
     - 890
     - no
   * - 15
     - ``cfg_clk``
     - 75
     - yes

The chain lengths are those of the scan shift simulation of ``make signoff`` on the final netlist of run ``final-6``.
