Rebuild from a clean build folder, and the hold round to 10 ps
==============================================================

``make eco NUM_CORES=14`` (``make place`` on 8 threads before it) ran on a new machine from an empty build folder, in a
checkout of commit ``fd5af03``, whose flow through the eco is that of ``final-5`` and ``final-6`` (the stage hashes of
synthesis to eco are equal). It shows whether ``make`` rebuilds the signed-off layout from committed files, and it
gives the eco result on which the hold round of ``fd5af03`` runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figure of the rebuild
     - Same figure in the earlier run
   * - Synthesis, floorplan, placement (8 threads)
     - 13 minutes together
     -
     -
   * - Clock tree
     - 43 minutes
     -
     -
   * - Global route and its repair
     - 46 minutes (hold repair 2,132 s)
     - 102,929 cells; setup +9.9 ps at WC, hold +11.7 ps at BC on global-route parasitics
     - 102,929; +9.9 ps, +11.7 ps (``route-4``)
   * - Detailed route
     - 82 minutes, 4,810 s in the router, peak 39.7 GB
     - violations by iteration 22,379, 2,214, 1,113, 25, 1, 1, 0; 808,787 um of wire
     - 22,379, 2,214, 1,113, 25, 1, 1, 0 (``final-4``)
   * - Eco, before its repair, on its own extraction
     -
     - setup +3.7 ps at WC; hold -28.7 / -27.3 / -26.0 ps at WC / BC / TC, 11 endpoints
     - +3.7 ps; -28.7 / -27.3 / -26.0 ps, 11 endpoints (``final-4``, ``final-5``)
   * - Eco: repair and full route of every signal net but the clock nets
     - 111 minutes, 5,430 s in the router, peak 43.1 GB
     - 3,071 new cells (2,731 hold buffers, 15 slew buffers), one changed; violations 23,747, 2,200, 1,460, 30, 8, 8,
       0; 810,816 um of wire; after: setup +18.0 ps at WC, hold +15.1 / +3.3 / +15.8 ps at WC / BC / TC, 19 slew
       misses
     - the same in every figure (``final-5``)

The rebuild gives the layouts of ``route-4``, ``final-4``'s detailed route and ``final-5``'s eco in every figure that
the stages print, so ``make`` reproduces the signed-off layout's inputs from committed files. ``final-6`` is the hold
round of commit ``53799ae`` on this eco result; the rebuild does not rerun that round, since the checkout carries the
changed round below. Placement ran on 8 threads and the later stages on 14; ``route-4`` ran on 8 threads and
``final-4`` and ``final-5`` on 14.

Hold round to 10 ps
-------------------

The round of commit ``fd5af03`` (flow/eco_hold.tcl) chooses the hold endpoints under ``ECO_HOLD_ROUND_MARGIN`` (10 ps)
on the eco's extraction at WC, BC and TC, skips any whose setup slack is under ``ECO_HOLD_SETUP_RESERVE`` (50 ps),
and puts one ``BUFx2_ASAP7_75t_L`` ahead of each with ``insert_buffer -load_pins``. In the run of commit ``3d98895``
on the eco result of ``final-5``, ``repair_timing -hold -hold_margin 10`` had found the 6 endpoints but read the worst
at 10.8 ps by its own estimate, against 3.3 ps on the extraction, and inserted nothing.

On the eco result of this rebuild (checkout of ``fd5af03``, 14 threads, 52 minutes), the round swapped the same clock
leaf driver to SLVT as in ``final-6``, buffered the one net over the slew limit, and put a delay buffer ahead of each
of the six endpoints under 10 ps. Its own timing after the route is on a new extraction:

.. code-block:: text

   eco_hold: g_tile[3].u_tile.u_engine.g_lane[6].u_lane.accumulator_q[18]$_SDFF_PN0_/SI at hold 3.3 ps, setup 828.841553 ps
   eco_hold: g_tile[3].u_tile.u_engine.g_lane[6].u_lane.accumulator_q[19]$_SDFF_PN0_/SI at hold 3.4 ps, setup 828.221802 ps
   eco_hold: g_tile[3].u_tile.u_engine.g_lane[6].u_lane.accumulator_q[17]$_SDFF_PN0_/SI at hold 3.7 ps, setup 829.395264 ps
   eco_hold: g_tile[0].u_tile.beat_word[233]$_DFF_P_/D at hold 6.7 ps, setup 755.901306 ps
   eco_hold: g_tile[3].u_tile.u_engine.result[123]$_SDFF_PP1_/SI at hold 6.9 ps, setup 828.040222 ps
   eco_hold: g_tile[3].u_tile.u_engine.result[103]$_SDFF_PP1_/SI at hold 7.9 ps, setup 825.487122 ps
   eco_hold: 6 hold endpoints under 10 ps to buffer
   eco_hold: 7 new or changed cells, 14 nets to route again, 0 of them clock nets
   eco_hold: 432 routing violations left (432 Metal Spacing), 0 of them on the 14 nets routed again
   eco_hold: after setup 18.1 ps, hold 10.6 ps, 0 hold endpoints failing, 0 slew violations
   eco_hold: after WC setup 18.1 ps, hold 15.1 ps
   eco_hold: after BC setup 231.7 ps, hold 10.6 ps
   eco_hold: after TC setup 167.1 ps, hold 18.8 ps

The router's two iterations left 463, then 432 spacing markers, none on the 14 nets it routed, as in ``final-6``.
``make final``, ``make views`` and the whole sign-off have not run on this result, so it is not signed off, and
``final-6`` stays the signed-off layout.

Sign-off of the hold round
--------------------------

The hold round was run again on the same eco result in a checkout of commit ``b2c3e65``, which brings the round of
``fd5af03`` into main (10 threads, 63 minutes). It buffered the same six endpoints and read the same figures after
its route, listed above. ``make signoff NUM_CORES=10`` then ran in that checkout: final report and GDS, the views,
the own checks and the views check.
Its ``signoff run`` was stopped by the kernel's out-of-memory killer after eleven checks, while the detailed route of
``final-8`` ran beside it. ``signoff run signoff/zinnia_vrf.toml --record`` was then run alone on the same build
folder with the configuration of commit ``c406db6`` (11 bench runs, ``reset_core_command`` among them), in 14 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 840 s
   figures: ... die_area_um2=46089 ... wire_length_um=8.1082e+05 power_mw=87.159 period_ns=1 setup_slack_ns=0.01805
            hold_slack_ns=0.010583 timed_endpoints=59318 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS zinnia_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-6``
     - This layout
   * - Setup at SS / TT / FF, ``func``
     - +18.1 / +167.1 / +231.9 ps
     - +18.1 / +167.1 / +231.9 ps
   * - Hold at SS / TT / FF, ``func`` and ``shift``
     - +15.1 / +15.8 / +3.3 ps
     - +15.1 / +18.8 / +10.6 ps
   * - Setup in ``shift`` at SS / TT / FF
     - +5.416 / +5.581 / +5.672 ns
     - +5.416 / +5.581 / +5.672 ns
   * - Worst hold path at FF
     - ``u_symbol_out.sym_tdata[109]`` to a lane accumulator of tile 3
     - ``u_symbol_out.sym_tdata[114]`` to ``g_tile[3].u_tile.u_engine.result[234]`` (SI)
   * - Slew, capacitance
     - 0 pins over, worst 295.1 ps at FF
     - 0 pins over, worst 295.1 ps at FF
   * - Clock-pin slew at TT, port registers at SS / TT / FF
     - 58.5 ps; 45.5 / 34.7 / 29.6 ps
     - 58.5 ps; 45.5 / 34.7 / 29.6 ps
   * - Static drop VDD / VSS, power at TT
     - 1.48% / 1.35%, 87.16 mW
     - 1.48% / 1.35%, 87.16 mW
   * - DRC
     - 0 beyond a stock block's, 99 of 494 windows
     - 0 beyond a stock block's, 99 of 494 windows, 46,521 markers in the 16 rules that stock blocks break too
   * - Routing, LVS
     - clean, 810,819 um
     - clean, 0 opens in 107,679 signal nets, 810,820 um
   * - Placed cells
     - 106,001
     - 106,007

The own checks of that ``make signoff`` passed: the four-state reset simulation on the RTL and the final netlist (48
cycles, no unknown control output), the scan shift through all 16 chains, SLVT 4.67% of 106,007 cells and
utilization 56.03% at the start (60.11% after the rounds). Its size check still held the cells to the requirements'
50,000 and failed. The size check of commit ``c406db6``, run by hand on the same database
(``CELL_TOLERANCE_PCT=10 FIGURES_DB=.../6_final.odb openroad ... scripts/design_figures.tcl``), passes:

.. code-block:: text

   CHECK placed_cells PASS 106007 placed cells against the planned 106000 (+0.0%, limit 10%) and the requirements' estimate of about 50000

``make views-check`` passed 38 of 38 checks on the views, and each of its five bad cases failed its own check. This
layout is signed off, and it is the layout of record from here on. It is not a clean run: the stages through the eco
were rebuilt in an earlier session of this machine, and sign-off ran apart from ``make signoff``.

Hold buffers
------------

scripts/hold_buffers.tcl on the signed-off database and its extraction (``6_final.odb``, ``6_final.spef``) sorts the
hold buffers by the path they serve and reads the clock skew of each scan link, capture minus launch:

.. code-block:: text

   hold_buffers: 13010 hold buffers by name (hold<N> 13004, eco_hold_delay_<N> 6), 0 delay cells under other names
   hold_buffers: shift                 7798 buffers in  7590 chains,  7590 endpoints
   hold_buffers: functional            2146 buffers in  2019 chains,  2234 endpoints
   hold_buffers: shift and functional  2625 buffers in  1453 chains,  3644 endpoints
   hold_buffers: port input             441 buffers in   384 chains, 14474 endpoints
   hold_buffers: 13507 scan links from a QN to an SI, 16 chain heads from ports
   hold_buffers: links with hold buffers     9043,  1512 on the same clock leaf,  7531 across leaves
   hold_buffers: links without hold buffers  4464,  3092 on the same clock leaf,  1372 across leaves
   hold_buffers: skew BC (FF) with hold buffers    mean  +1.1 ps, min -26.3, p50  +0.1, p90  +8.4, p99 +26.8, max +41.7
   hold_buffers: skew BC (FF) without hold buffers mean  -2.1 ps, min -43.1, p50  -0.1, p90  +0.6, p99  +2.4, max +10.7

The repairs log 1,282, 3,652 and 2,731 hold buffers, while the databases gain 6,107 after the tree, 3,841 after
global route and 3,056 in the eco, all named ``hold<N>``. Most hold buffers sit on scan links, and most scan links
with hold buffers join flops on different clock leaves, where the capture clock arrives later at FF (p90 +8.4 ps).
A chain order that keeps neighbouring flops on one leaf would remove most of them. One buffer at the root of
``scan_en`` serves the 13,523 SE pins, which makes the port-input endpoint count. The repair is a later job.

Layout
------

.. image:: final-7.png
   :alt: Floorplan of the hold round's layout

The picture shows the floorplan of the hold round's layout, drawn by scripts/layout_picture.py from that round's
database, with the eight SRAMs, their orientation and pin edge (red), the four tile channels, the west and east
columns, the middle band and every placed cell other than fill, decap and tap cells.
