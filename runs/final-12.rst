Run final-12: scan chains ordered by clock leaf
===============================================

Release 1.0 carries 12,723 hold buffers, 10,306 of them on scan links (``final-11``). Its chains are stitched after
global placement (flow/scan_stitch.tcl), before any clock leaf exists, so 8,903 of its 13,507 links join flops of
different leaves. This run rebuilt release 1.0 through global route on this machine, read where its hold budget
goes, and then ran the tree stage and what follows with the chains stitched again after the tree.

Release 1.0 rebuilt through global route
----------------------------------------

``make final NUM_CORES=14`` ran in a fresh clone of the tag ``v1.0`` (commit ``9b9d3a8``) with an empty build folder
outside the checkout, from 04:51:46 UTC. Every stamp through global route equals ``final-11``'s (``synth.0efbb61563ddf558``
to ``grt.2019b33d36d5d248``), and so do the cell counts. This machine ran each stage about twice as long as
``final-11``'s:

.. list-table::
   :header-rows: 1

   * - Stage
     - This machine, 14 threads
     - ``final-11``
     - Peak memory here
   * - Synthesis
     - 2.9 minutes
     - 1.5
     - 1.2 GB
   * - Floorplan
     - 1.9 minutes
     - 1
     - 1.0 GB
   * - Placement
     - 16.3 minutes
     - 7.5
     - 1.4 GB
   * - Tree and its repair
     - 14.1 minutes
     - 7.5
     - not sampled
   * - Global route and its repair
     - 44.2 minutes (its hold repair 25.5 minutes on one thread)
     - 20
     - 3.5 GB

At that speed the detailed route, the eco and the hold round would have ended about seven hours after the start, so
the rebuild was stopped when the detailed route began, and the cause table of part one reads the tree stage of
release 1.0 (4_cts.odb) rather than its final database. The table on the final database of release 1.0 is open.

Where the hold budget goes
--------------------------

scripts/hold_causes.tcl read the tree-stage database of the rebuild at FF (BC) alone, with the flow's constraints,
which leave ``scan_en`` free, and placement parasitics. The ten worst paths of each class, first rows:

.. code-block:: text

   slack   launch  capture  clk-q   data hold hold_ps    lib   unc   crpr derate  no_hold  launch -> endpoint
   shift, same leaf: 4604 endpoints, 0 hold buffers
   12.25   254.75   292.79  28.83   0.04    0   0.00   6.12 10.00 -37.55   0.20    12.25  ...hold_word[132] -> ...hold_word[133]/SI
   shift, other leaf: 8454 endpoints, 4615 hold buffers
    7.92   238.90   292.25  29.49   0.06    1  36.28   4.20 10.00  -9.64  18.73   -28.36  ...g_map[7]...value[3] -> ...g_map[3]...value[3]/SI
   shared: 970 endpoints, 526 hold buffers
    8.97   247.15   300.59  26.84   0.03    1  38.24   5.12 10.00 -12.43  17.51   -29.27  u_gather.stage5[150] -> ...result[141]/SI
   functional: 1813 endpoints, 2060 hold buffers
   18.89   243.20   291.05  30.34   4.46    1  30.42   6.11 10.00 -17.62  13.12   -11.53  ...code_s3[23] -> ...sample_code[23]/D

A link within one leaf keeps about 12 ps of hold at FF without a buffer: the scan flop's clock-to-QN (28 to 30 ps)
against its SI hold time (6 ps) and the 10 ps of hold uncertainty, with a fraction of a picosecond of derate on the
leaf wire. None of the 4,604 such links had a buffer after the tree, and 3 after global route. A link across leaves
gives up most of the common path: CRPR returns 10 to 28 ps where a link in one leaf gets 37 to 39 ps, and the derate
on the separate clock paths costs 5 to 19 ps, so 4,535 of the 8,454 such links needed a buffer already at the tree.
The functional and shared paths with buffers run between registers of different clock-gate subtrees, up to 50 ps
apart in insertion at FF (``code_s3`` to ``sample_code`` in each engine, both behind their own clock gates).

In ``final-11``, 33% of the links within one leaf had a buffer, all added after global route: the eco repairs hold to
15 ps (``ECO_HOLD_MARGIN``), above the 12 ps that such a link has unbuffered.

Chains stitched again after the tree
------------------------------------

flow/scan_restitch.tcl runs inside the tree stage (flow/cts.tcl) after the tree, the ``cfg_clk`` balance and the
SRAM clocks, and before the port-register balance and the hold repair. It walks the tree depth first from each clock
port and takes, at each clock net, its own flops and the subtrees below it latest arrival first at BC, so that a
link's capture flop is clocked no later than its launch flop. The core_clk flops in that order are cut into chains 0
to 14 and the cfg_clk flops form chain 15. The chain tails drive ``scan_out`` and now join the port-register balance
(flow/port_skew.tcl), which takes them among the port registers: 945 against 930 before.

The tree stage and global route of the new order ran on the placement of the rebuild above (same stamps through
placement), on 4 threads:

.. code-block:: text

   [INFO FLW-0958] restitched 13523 scan flops in 16 chains: core_clk chains 896 to 897 flops, cfg_clk 75;
   12445 of 13507 links within one leaf; 20 buffers of old links removed
   port_skew: core_clk WC round 0: mean 438.7 ps, 945 port registers, worst 69.3 ps, 641 early, 0 late

.. list-table::
   :header-rows: 1

   * - After
     - Release 1.0 (rebuild)
     - Chains by clock leaf
   * - Links within one leaf after the tree (after the port-register balance)
     - 4,604 of 13,507
     - 12,146 of 13,507
   * - Hold endpoints under the 8 ps margin of the tree's repair
     - 8,143
     - 3,114
   * - Hold buffers after the tree's repair (``hold<N>``)
     - 7,592
     - 2,811
   * - Time of the tree's hold repair
     - 251 s
     - 72 s
   * - Hold buffers after global route
     - 9,779
     - 3,712
   * - Links with a hold buffer after global route, within one leaf / across leaves
     - 3 / 6,436
     - 4 / 166
   * - Time of the hold repair after global route
     - 1,528 s (14 threads)
     - 556 s (4 threads)
   * - Worst setup and hold after global route, as the stage reports them
     - +8.6 ps, +12.0 ps
     - -0.8 ps, +11.9 ps

Route and eco of the new order
------------------------------

The detailed route (``make route`` on 14 threads) took 147 minutes on this machine, about three times ``final-11``'s
47, with violations by iteration 22,660, 2,145, 1,249, 18, 7, 5, 5 and 0, and 853,765 um of wire against 810,678 um
in release 1.0. On the routed extraction, the hold slack of the scan links at FF was:

.. code-block:: text

   BC same leaf SI: 12146, min 10.8, <8 0, <10 0, <11 2, <12 12, <13 291, <14 1791, <15 3451
   BC other leaf SI: 1361, min 7.4, <8 1, <10 9, <11 14, <12 35, <13 101, <14 148, <15 212
   BC D pins: 13507, min -6.2, <8 317, <10 385, <11 426, <12 476, <13 533, <14 615, <15 701

With the eco's margin of 15 ps, 3,451 links within one leaf would have taken a buffer, so ``ECO_HOLD_MARGIN`` was set
to 12 ps before the eco ran (flow/eco.mk), 2 ps above the 10 ps that the integration notes promise the top. The eco
then ran with the incremental route (``ECO_FULL_REROUTE`` 0), and the clock nets beside its cells kept their wires:

.. code-block:: text

   eco: routed WC setup 10.7 ps, hold 5.3 ps
   eco: routed BC setup 213.8 ps, hold -1.0 ps
   eco: routed TC setup 145.3 ps, hold 9.6 ps
   eco: hold pass 0: 65 hold endpoints under 10 ps, 65 delay cells
   eco: hold pass 1: 2 hold endpoints under 10 ps, 2 delay cells
   eco: 190 new cells, 4 changed, 1712 nets to route again, 1328 of them beside a new or changed cell

The eco of release 1.0 added 2,950 cells and routed 22,254 nets again (``final-11``). Setup after the route is
10.7 ps at SS, where release 1.0 had 35.1 ps after its eco. After global route the worst setup path already ran
from ``sym_tready`` into the enable of the symbol output's clock gate (-0.1 ps there against +10.0 ps for the worst
path of release 1.0), whose clock arrives 157 ps before the port's reference register on placement parasitics. Why
the new order costs this path about 10 ps is not found yet.

Scan wire
---------

Within a leaf, this run took the flops latest clock arrival first, which puts no weight on their places. The scan
links came to 81,900 um of Manhattan length from QN to SI in the tree stage, against 35,400 um in release 1.0, and the
routed wire grew by 43,000 um. The committed script takes the flops of a leaf in placement order instead, each
nearest the one before (run ``tree-4``, below), which gave 57,400 um on the same tree and left the hold endpoints
under 8 ps at FF before repair at 1,982 against 1,947.

Run tree-4: the committed order through global route
----------------------------------------------------

The tree stage and global route ran again with the committed flow/scan_restitch.tcl on the same placement, on 4
threads, beside the eco of ``final-12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuild)
     - ``final-12`` (by arrival within a leaf)
     - ``tree-4`` (by placement within a leaf)
   * - Links within one leaf after the tree
     - 4,604
     - 12,146
     - 12,184
   * - QN-to-SI length of the scan links after the tree
     - 35,400 um
     - 81,900 um
     - 56,500 um
   * - Hold endpoints under 8 ps before the tree's repair, hold buffers after it
     - 8,143; 7,592
     - 3,114; 2,811
     - 3,185; 2,880
   * - Cells after the tree's repair
     - 100,561
     - 95,763
     - 95,831
   * - Global route wire
     - 973,179 um
     - 1,017,838 um
     - 987,227 um
   * - Worst setup after the setup repair of global route
     - +10.0 ps
     - -0.1 ps
     - +11.6 ps

The chains have 896 flops (chains 0 to 12 even), 897 (the odd ones and 14) and 75 (chain 15, ``cfg_clk``).
With the committed order the worst setup path after global route is again above the repair's 10 ps margin, so the
-0.1 ps of ``final-12`` points to the longer scan wires of the arrival order rather than to the port registers.
The global route of ``tree-4`` did not end: the machine's memory guard stopped it at 09:54 UTC, during its hold
repair, when the eco route of ``final-12`` beside it reached 42 GB, so its hold figures are not read.

Open
----

- The cause table on the final database of release 1.0, with its worst path equal to sign-off's +11.0 ps at FF.
- The eco of ``final-12`` met DRT-1231 in the third pass of its incremental route (928 violations left after the
  second), at the D pin of ``g_tile[0].u_tile.u_bank_odd.element[10]``; 21 nets around that flop lost their wires
  and the route started again. The first attempt took 85 minutes here. The eco, hold round, views and sign-off had
  not ended when this record was written, so the hold buffers by class in a final layout, power at TT and the
  rebuild time are not measured.
- No release run of the committed flow has run.
