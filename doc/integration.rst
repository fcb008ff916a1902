Zinnia-VRF integration notes
============================

``zinnia_vrf`` is delivered as a flat hard macro. Every view below comes from ``make views`` on the final layout and
is written to ``build/views/``. Figures in this document are those of run ``final-14``, the signed-off layout of
ECO 2 (the frozen RTL with both ECO patches), unless another run is named.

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
the views of ``final-14``, and each of its five bad cases failed its own check.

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

   * - Clock, pins
     - Corner
     - Insertion delay, range and mean
     - Spread between registers
   * - ``core_clk``, 13,456 registers
     - SS / TT / FF
     - 332.1 to 430.9 ps, mean 380.7 ps / 251.4 to 325.0 ps, mean 290.6 ps / 207.6 to 266.8 ps, mean 241.1 ps
     - 98.9 / 73.6 / 59.2 ps
   * - ``core_clk``, 8 SRAMs
     - SS / TT / FF
     - 187.5 to 245.7 ps / 157.4 to 191.8 ps / 132.9 to 161.7 ps
     - (lead their registers by design)
   * - ``cfg_clk``, 75 registers
     - SS / TT / FF
     - 405.1 to 407.0 ps, mean 406.0 ps / 294.7 to 296.5 ps, mean 295.5 ps / 229.2 to 231.2 ps, mean 230.2 ps
     - 1.9 / 1.9 / 1.9 ps

``scripts/clock_insertion.tcl`` gave these figures on the final database and SPEF of run ``final-14``, one corner a
session, with the ``func`` constraints and their derates. Each pin's insertion delay is midway between its early and
its late arrival, as the port budgets count it, and the spread is the range over the registers of a clock. It is a
report, not a check; it stops on a missing input or an unknown corner.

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
   * - ``core_rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 400 ps (40% of the period)
   * - ``cfg_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 800 ps (40% of the period)

In the ``shift`` mode both clocks run at 10 ns and every port has 4.0 ns outside the block (40% of the period).
``scan_en`` is held at 0 in ``func``, so its budget is that of ``shift``: sign-off times setup and hold from
``scan_en`` to the scan-enable pins of the flops, the test enables of the clock gates and the chip-enable gating of
the SRAM wrappers at SS and FF on the final extraction, with at most 4.0 ns and at least 0 outside the block.
On the final database and SPEF, scripts/scan_en_timing.tcl gives setup of +4,800.5 ps and hold of +27.5 ps at SS, and
+5,223.0 ps and +32.3 ps at FF, each at least, over the 13,531 flops, 187 clock gates and 8 SRAM chip enables that
``scan_en`` reaches. The worst hold is at the scan-enable pin of bit 0 of the AXI4-Lite read data register.

``sym_tready``, ``axil_bready`` and ``axil_rready`` drive the load enable of their output register directly, so the
top must not register them on the way in. Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R`` and outputs
loaded with 10 fF. The latest clock-to-output arc is 640.2 ps in the SS model and 390.4 ps in the FF model (``make views-check``).

Hold margin
-----------

Hold inside the block is met at every corner in both modes with at least 10 ps, which leaves room for a top that
times the block flat: the sign-off command's notes on closing report hold inside an ASAP7 block 4 to 6 ps worse there
than with the block alone.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold, ``func`` and ``shift``
     - Path
   * - SS
     - +12.5 ps
     - SRAM read data ``rd_out[19]`` of the odd bank of tile 1 to its read hold register
   * - TT
     - +18.0 ps
     - sample writer register ``second_data[137]`` to the scan input of ``sample[144]`` in the engine of tile 0
   * - FF
     - +10.1 ps
     - symbol output register ``sym_tdata[230]`` to the scan input of FIFO entry 7, bit 107

Derates
-------

The timing models carry no on-chip variation. They were written without the derates of the ``func`` constraints
and with ideal edges at the ports, so each arc is the block's nominal timing at its corner. Each output has a single
arc, that of its latest path. The block itself is signed off with 5% derates, early and late, on cells and nets,
and 10% on the SRAM cells, whose Liberty is typical only. A top that reads a model applies the variation itself, as
given here.

A derate factor on the model's delay arcs covers the clock-to-output paths. It cannot cover the setup and hold arcs
of the inputs, because each of them is a data path less the clock insertion to the capturing register. A factor on
such a difference does not scale its two parts, and it moves a negative setup arc the wrong way. The inputs are
covered instead by clock uncertainty on the clock pins of the instance, added to the top's own uncertainty there,
since in OpenSTA the uncertainty set on a pin replaces that of its clock. The top writes the following for the model
it reads::

   set_timing_derate -late -cell_delay 1.07 [get_lib_cells zinnia_vrf_ss/zinnia_vrf]
   set_timing_derate -early -cell_delay 0.76 [get_lib_cells zinnia_vrf_ss/zinnia_vrf]

   set_timing_derate -late -cell_delay 1.07 [get_lib_cells zinnia_vrf_ff/zinnia_vrf]
   set_timing_derate -early -cell_delay 0.75 [get_lib_cells zinnia_vrf_ff/zinnia_vrf]

.. list-table::
   :header-rows: 1

   * - Clock pin of the instance
     - Added setup uncertainty at SS
     - Added hold uncertainty at SS
     - Added setup uncertainty at FF
     - Added hold uncertainty at FF
   * - ``core_clk``
     - 35 ps
     - 36 ps
     - 23 ps
     - 29 ps
   * - ``cfg_clk``
     - 42 ps
     - 34 ps
     - 23 ps
     - 19 ps

For example, a top with 30 ps of setup uncertainty on ``core_clk`` writes
``set_clock_uncertainty -setup 65 [get_pins <instance>/core_clk]`` when it reads the SS model.

Each value covers every port of the block. The factors are the extreme ratios of the block timed flat with its
derates to the model, rounded outwards to 0.01, and the uncertainties are the largest shortfall of the model against
the same flat timing over the inputs of each clock, rounded up to 1 ps.

The late factor is above 5% because the models run up to 9.3 ps faster than the block timed flat without derates
(``sym_tvalid`` at SS, 6.0 ps at FF). Part of this comes from the ideal edge at ``core_clk``, where
the hand-off constraints drive the clock port through ``BUFx2_ASAP7_75t_R``, and part from the port nets of the
upper ``sym_tdata`` bits and ``sym_tvalid``, which the models give as a pin capacitance. The early factor is set by
``sym_tvalid``, whose earliest path in the block timed flat without derates is 125.7 ps shorter at SS, and 78.8 ps at
FF, than its single arc. Even on an output of one register, such as ``sym_tdata[0]``, the flat early analysis reads 4
to 5% below the arc. The hold uncertainty on ``core_clk`` is set by ``sym_tready``, whose hold arc is already 13.1 ps
(SS) and 15.2 ps (FF) short of the block timed flat without derates.

No path runs between a port and an SRAM at either corner, so no arc of the models contains an SRAM delay and the
top needs no SRAM derate. SRAM paths are timed only inside the block, and every figure through an SRAM is an
estimate.

The table gives one output and one input of run ``final-14``, the signed-off layout, on its views. Each figure counts from the clock at the block's clock port, after the port driver of the
hand-off constraints, so it includes the clock insertion inside the block as the models' arcs do. Setup and hold
are the requirements at the input pin against the clock edge at ``core_clk``, without the block's clock
uncertainty. The model agrees with the block timed flat without derates to within 3.5 ps on the late, setup and
hold figures, and so holds none of the block's derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Flat, with the block's derates
     - Flat, without derates
     - Model
     - Model with the top derate
   * - Clock to ``sym_tdata[0]``, late
     - SS
     - 518.7 ps
     - 494.0 ps
     - 490.5 ps
     - 524.9 ps
   * - Clock to ``sym_tdata[0]``, early
     - SS
     - 441.0 ps
     - 464.2 ps
     - 485.6 ps
     - 369.0 ps
   * - Setup at ``op_data[0]``
     - SS
     - -148.5 ps
     - -172.3 ps
     - -171.8 ps
     - -136.8 ps
   * - Hold at ``op_data[0]``
     - SS
     - 271.6 ps
     - 248.9 ps
     - 251.0 ps
     - 287.0 ps
   * - Clock to ``sym_tdata[0]``, late
     - FF
     - 306.6 ps
     - 292.0 ps
     - 293.5 ps
     - 314.1 ps
   * - Clock to ``sym_tdata[0]``, early
     - FF
     - 265.5 ps
     - 279.5 ps
     - 293.3 ps
     - 220.0 ps
   * - Setup at ``op_data[0]``
     - FF
     - -109.9 ps
     - -123.8 ps
     - -126.3 ps
     - -103.3 ps
   * - Hold at ``op_data[0]``
     - FF
     - 177.3 ps
     - 163.6 ps
     - 166.3 ps
     - 195.3 ps

``scripts/model_derate.tcl`` generated the table and the values above from the views, run as
``sta -no_init -exit scripts/model_derate.tcl`` with ``DERATE_VIEWS`` and ``DERATE_WORK`` set. It times each corner
in sessions of its own: flat with the hand-off constraints, flat with their derates removed, and through the model
under a top of its own.

Power
-----

The supply pins are ``VDD`` and ``VSS``, twelve M9 straps each. The block draws 87.03 mW at TT on the bench's
sustained workload, 51.99 mW of it in the SRAMs by their typical Liberty. The drop analysis takes each SRAM at the
power that Zinnia-VRF specification, section Power grid and layers, gives. With ideal supplies on the twelve straps
of each rail, the block's own static drop is 1.37% on ``VDD`` (9.6 mV) and 1.27% on ``VSS`` (8.9 mV).
The specification's limit of 3% a rail is shared between the levels, so the top's grid has 1.63% on ``VDD`` and
1.73% on ``VSS`` to the block's pins.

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
     - 898
     - no
   * - 14
     - ``core_clk``
     - 884
     - no
   * - 15
     - ``cfg_clk``
     - 75
     - yes

The chain lengths are those of the scan shift simulation of ``make signoff`` on the final netlist of run ``final-14``.
