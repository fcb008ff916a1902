Synthesis settings
==================

The first synthesis of the full RTL at eight lanes (a working copy from before the RTL was first committed) was run with three settings on the same RTL, and each netlist was
timed at SS with ideal clocks and no wire load.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area um2 (with SRAMs)
     - Worst core_clk path
   * - ``ABC_AREA=1``, ``SYNTH_ARGS=-noabc``, no adder map
     - 91,023
     - 23,364
     - +113 ps (``scan_en`` to the SRAM chip enable, flow constraints only)
   * - ABC speed script, ``-noabc``, no adder map
     - 91,599
     - 23,564
     - +104 ps (the same path)
   * - Platform defaults (adder map to ``FAx1`` and ``HAxp5``)
     - 80,484
     - 22,290
     - -234 ps (``clear_r4`` to a lane accumulator), 710 failing endpoints

The platform's adder map turns the hand-written Brent-Kung accumulate back into a ripple of full adders, which misses
the cycle by 234 ps. The first setting keeps the prefix structure and was chosen. It has 13,522 flops (all
``DFFHQNx1``, since ``DFFHQx4`` is barred so that every flop has a scan twin), 187 clock gates and 9.6% SLVT cells.

The cell count is 1.8 times the block requirements' figure of about 50,000. The requirements take the size as an
estimate, and the lane count that moves it most is fixed at eight by the throughput goal, so the count stands as a
listed miss (``placed_cells`` in signoff/pending).

The committed RTL (``e1f1e3a``) gives 90,413 cells and 23,313.5 um2 with the chosen setting.
