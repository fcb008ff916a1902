Tree and global route in less time
==================================

The tree stage of ``final-7`` took 43 minutes and the global route stage 46, of which 2,132 s went to the hold
repair after global route. This run reads where the tree stage spends its time and tries two changes on the
placement of ``final-7``, judged at global route. It ran in a build folder of its own, on 2 threads, on a machine
shared with the detailed routes of ``final-7``'s hold round and of ``final-8``, so its wall times are upper bounds.

Where the tree stage spends its time
------------------------------------

flow/cts.tcl of commit ``c406db6`` was run again with every output line stamped with the time. The tree itself,
its legalization and the ``cfg_clk`` balance took 3 minutes, and each round of SRAM buffer moves about 25 s. The
SRAM clock lead trim then took 3 to 9 minutes a bank:

.. code-block:: text

   18:00:01 cts: g_tile\[0\].u_tile.u_bank_even.u_sram.u_macro clock lead 83.3 ps at BC, ..._trim_0 added
   18:03:22 cts: g_tile\[0\].u_tile.u_bank_odd.u_sram.u_macro clock lead 87.6 ps at BC, ..._trim_0 added
   18:12:31 cts: g_tile\[2\].u_tile.u_bank_even.u_sram.u_macro clock lead 86.3 ps at BC, ..._trim_0 added
   18:15:28 cts: g_tile\[2\].u_tile.u_bank_odd.u_sram.u_macro clock lead 82.6 ps at BC, ..._trim_0 added

The trim read each bank's lead after the buffer of the bank before had gone in, and every such read timed the whole
design again. The run was stopped there. Commit ``9ff9a87`` reads every lead of a trim round before its first
insertion.

Changes and results
-------------------

The tree stage ran with commit ``9ff9a87``'s trim and with the hold repair after the tree at 8 ps in place of 3 ps,
so that more of the hold repair runs on placement parasitics, where it is fast. The global route stage followed with
the flow of the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-7`` (14 threads)
     - This run (2 threads, shared machine)
   * - Tree stage
     - 43 minutes
     - 13 minutes, of which SRAM moves and trims 5 and the port-register balance 2
   * - Hold repair after the tree
     - 131 s, to 3 ps
     - 261 s, to 8 ps
   * - Cells after the tree stage, hold buffers among them
     - 99,076, 6,107
     - 100,561, 7,592
   * - Endpoints under 12 ps at the hold repair after global route
     - 3,828
     - 2,156
   * - Hold repair after global route
     - 2,132 s
     - 1,320 s
   * - Repair after global route in all
     - 2,455 s
     - 1,824 s
   * - Cells after global route, hold buffers among them
     - 102,929, 9,948
     - 102,765, 9,779
   * - Setup at WC, hold at BC, on global-route parasitics
     - +9.9 ps, +11.7 ps
     - +8.6 ps, +12.0 ps

The SRAM clock leads after the trim, 71.9 to 78.1 ps at FF, and the port registers, within 39.7 ps of the mean at
SS after the last round, are those of ``final-7``. Pin access took 1,366 s on 2 threads against 171 s on 14.
Commit ``195415f`` sets the hold margin after the tree to 8 ps. A first start of the global route stage was stopped
by the kernel's out-of-memory killer while two detailed routes ran beside it.

Neither change has been taken through detailed route and sign-off.
