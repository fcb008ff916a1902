Clock-tree trial on final-3
===========================

The clock tree of ``final-3`` put 10,241 hold buffers into the design, against 6,315 in ``final-1``, and global route
added 1,904 more. Of the 12,145 hold buffers in the global-routed database, 6,231 drive a scan input (shift paths
between neighbours in a chain) and 3,072 the read-hold registers behind the SRAM read data (``hold_word``). The SRAM
clock moves up the tree skip whole levels, and they left four of the eight banks 80 to 93 ps ahead of their launch
registers at FF, where 70 ps is the target. The other figure is the buffer itself: the platform bars every cell with
``xp`` in its name, so hold repair takes plain buffers and not the HB delay cells.

The trial took the placed database of ``final-3`` through the tree stage with two changes (flow/cts.tcl and
flow/grt_repair.tcl, in the commit that adds this record). A balance buffer goes ahead of an SRAM's clock buffer while
its lead is more than 10 ps over the target, and the HB delay cells are freed for hold repair alone. It ran on 2
threads beside the detailed route of ``final-3``. Its global route was stopped during pin access, because the detailed
route then held 38 GB of the 47 GB of the machine, so the trial is judged after the tree only.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - final-3
     - trial
   * - SRAM clock lead at FF, eight banks
     - 65.3 to 93.4 ps
     - 71.9 to 78.1 ps (four trim buffers)
   * - Hold endpoints under repair
     - 6,992
     - 6,557
   * - Hold buffers inserted
     - 10,241
     - 6,297
   * - core_clk port registers from the mean at SS
     - 31.7 ps
     - 30.6 ps

Not measured: global route, its repair and the slack after it, and which hold buffers the trial saved by each change
alone. The changes go into the next full pass.
