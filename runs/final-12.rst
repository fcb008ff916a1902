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
