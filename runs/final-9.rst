Run final-9: rebuild from an empty build folder, hold round mended twice, signed off
===================================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record --release"`` ran in a fresh clone of commit ``90d4b84`` with an
empty build folder outside the checkout, as the clean run and the release run of release 1.0. It built synthesis
through the eco in 2 hours 23 minutes and stopped in the hold round. The round was mended (commit ``dfa781d``), the
clone was brought to that commit, and ``make signoff`` with the same arguments ran again in the same build folder;
``make`` kept the stages through the eco, whose stage hashes both commits give alike, and ran the round again. The
round's route then left violations on its own nets, and the run was stopped. The round was mended again (commit
``b94f371``: one router call of up to six passes), and a third ``make signoff`` in the same build folder ran the round,
the final stage, the views, the own checks and the views check. Its sign-off step stopped at once, since ``signoff``
takes ``--record`` and ``--release`` only in runs of their own, and ``signoff run signoff/zinnia_vrf.toml --record``
then ran on the same build: ``SIGNOFF PASS``. The layout is signed off; it is not one uninterrupted ``make signoff``
on one commit, so it is not the clean run, and no release was made.

Stages
------

The earlier column gives the figures of ``final-7``, the rebuild of the stage inputs before the tree trims, the tree's
hold margin of 8 ps and the eco's delay cells, on 14 threads after placement.

.. list-table::
   :header-rows: 1

   * - Stage (stamp)
     - Wall time
     - Figures of this run
     - ``final-7``
   * - Synthesis, floorplan, placement (``synth.0efbb61563ddf558``, ``floorplan.003e73a62d90980d``,
       ``place.c56181c3e1faafcd``)
     - 9 minutes (synthesis 1, floorplan 1, placement 7)
     - 90,664 cells after synthesis, 90,510 placed
     - 13 minutes (placement on 8 threads); 90,664, 90,510
   * - Clock tree and its repair (``cts.904fb83b9d0e7448``)
     - 6 minutes
     - 92,968 cells with the tree, 100,561 after its repair (2,680 hold buffers logged)
     - 43 minutes; 92,968, 99,076
   * - Global route and its repair (``grt.2019b33d36d5d248``)
     - 18 minutes
     - 102,765 cells; setup +8.6 ps at WC, hold +12.0 ps at BC on global-route parasitics, as in ``tree-3``
     - 46 minutes; 102,929 cells, +9.9 ps, +11.7 ps
   * - Detailed route (``route.cbe1bd174dcb059e``)
     - 44 minutes, 40.5 in the router, peak 39.6 GB
     - violations by iteration 22,457, 2,135, 1,132, 17, 1, 1, 0; 809,603 um of wire
     - 82 minutes; 22,379, 2,214, 1,113, 25, 1, 1, 0; 808,787 um
   * - Eco, before its repair, on its own extraction
     -
     - setup +29.2 ps at WC; hold -10.3 / -7.8 / -8.4 ps at WC / BC / TC, 8 endpoints; 36 slew misses
     - +3.7 ps; -28.7 / -27.3 / -26.0 ps, 11 endpoints
   * - Eco: repair, delay cells, full route of every signal net but the clock nets (``eco.8dca8c4bb3da69e1``)
     - 63 minutes with its extraction, 51 in the router, peak 43.4 GB
     - 2,950 new cells (112 delay cells in three passes, 1,478 hold buffers logged, 8 slew buffers), one changed;
       violations 23,204, 2,180, 1,399, 20, 5, 4, 4, 0; 810,686 um; after: setup +35.1 ps at WC, hold
       +15.6 / +1.7 / +10.9 ps at WC / BC / TC, 0 slew misses; 105,715 cells
     - 111 minutes; 3,071 new cells; after: +18.0 ps, +15.1 / +3.3 / +15.8 ps, 19 slew misses; 106,000 cells
   * - Hold round, first invocation (commit ``90d4b84``)
     - 6 minutes, stopped
     - worst clock-pin slew at TT 64.978 ps, 63.412 ps after the swap of its leaf driver to SLVT: over the round's
       limit of 59 ps
     - 52 minutes; one swap, 6 delay cells, 14 nets routed, 0 violations on them
   * - Hold round, second invocation (commit ``dfa781d``)
     - 62 minutes, stopped
     - clock buffer for the far pin (41.7 ps on estimates), 2 delay cells; route: DRT-1231, then violations on its
       own nets (below)
     -

The cells are counted as the own size check counts placed cells, on each stage's database. The first invocation ran
from 23:33:50 to 01:56:53 UTC; the second from 02:24:04 until it was stopped at 03:25:43 UTC.

Clock pin far from its leaf
---------------------------

The one pin over the limit was the clock pin of ``u_gather.word[220]``, at x = 169 um, on the leaf net of
``clkbuf_leaf_14_u_gather.result_clk`` at x = 87 um, whose 18 other loads lie within 11 um of it. The 82 um of wire
gave the pin 64.98 ps at TT; the other pins of the net read 29.3 to 29.6 ps. The tree stage's own report had shown
this pin as the worst, at 60.8 ps on placement estimates. In ``final-7`` the same leaf read 58.5 ps after the eco
and 59.26 ps in ``final-8``. Commit ``dfa781d`` gives such a pin a ``BUFx4f`` clock buffer of its own, midway from the
leaf driver, after the flavour swap has not brought it under the limit; the round then routes the leaf net and the
new net again and checks every clock pin on its own extraction:

.. code-block:: text

   eco_hold: worst clock-pin slew at TC 64.978 ps, 1 clock nets over 59.0 ps
   eco_hold: clkbuf_leaf_14_u_gather.result_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   eco_hold: worst clock-pin slew at TC 63.412 ps after 1 flavour swaps, 1 clock pins still over 59.0 ps
   eco_hold: u_gather.word[220]$_DFF_P_/CLK from clkbuf_leaf_14_u_gather.result_clk by a clock buffer at (128.53, 89.23) um
   eco_hold: worst clock-pin slew at TC 41.700 ps on estimates after 1 clock buffers
   eco_hold: g_tile[3].u_tile.u_bank_even.hold_word[6]$_DFF_P_/SI at hold 1.7 ps, setup 353.4 ps
   eco_hold: g_tile[0].u_tile.beat_word[131]$_DFF_P_/D at hold 7.2 ps, setup 760.6 ps
   eco_hold: 2 hold endpoints under 10 ps, 2 delay cells
   eco_hold: 3 new or changed cells, 6 nets to route again, 2 of them clock nets

The figure after the round's route was not reached, since the route did not end clean.

The round's route
-----------------

The first call of the router stopped at once with DRT-1231 on the scan-enable pin of an untouched register, as in
``final-3`` and ``final-8``:

.. code-block:: text

   [ERROR DRT-1231] Pin g_tile\[0\].u_tile.u_engine.result\[81\]$_SDFF_PP1_/SE does not have access point
   eco_hold: DRT-1231; 74 nets around g_tile\[0\].u_tile.u_engine.result\[81\]$_SDFF_PP1_ lose their wires, attempt 1
   eco_hold: 431 routing violations left (418 Metal Spacing, 1 Short, 1 Lef58SpacingEndOfLine, 3 Lef58EolKeepOut,
     1 Lef58CutSpacingTable, 7 Recheck), 18 of them on the 80 nets routed again

The second call (two passes, 23 minutes) left 18 violations on the nets that the round routed: a short, a spacing and
end-of-line violations on four of the released nets, a cut spacing on the new clock net, and seven recheck markers on
one net. The round's repair of commit ``90d4b84`` then released the six nets of those violations and called the router
a third time in the same session. That call's report held 863 violations, which are 433 distinct ones, nearly each
listed twice, with the same 18 on the round's nets at the same places. A later call of ``detailed_route`` in one
session thus reports the markers of the calls before it again and did not clear those on the released nets. The run
was stopped during the repair's second call.

The round then ran once more on a copy of the same eco result, on commit ``dfa781d`` with four more passes in its
route (``ECO_HOLD_ROUTE_PASSES=5``) and no repair (``ECO_HOLD_ROUTE_REPAIRS=0``), 14 threads, in 39 minutes. It met
the same DRT-1231 and released the same 74 nets; its second call then went on to the router's later passes:

.. code-block:: text

   violations by pass: 583, 431, 421, 6, 0 (the router stopped after pass 4 with none left)
   eco_hold: 0 routing violations left (), 0 of them on the 80 nets routed again
   eco_hold: after setup 35.7 ps, hold 11.0 ps, 0 hold endpoints failing, 0 slew violations
   eco_hold: after WC setup 35.7 ps, hold 15.8 ps
   eco_hold: after BC setup 231.4 ps, hold 11.0 ps
   eco_hold: after TC setup 165.7 ps, hold 21.4 ps
   eco_hold: after worst clock-pin slew at TC 41.700 ps, 0 clock pins over 59.0 ps

The 418 metal spacing markers on clock nets, which every earlier round had left after its two passes, went in pass 3,
where the router changes its rip-up settings. The violations that the round's earlier routes reported on clock nets
are thus fixable by the router's later passes, and none was left. Commit ``b94f371`` makes this the round's route (one
call of up to six passes, no repair by later calls). Its result is the round's own timing on its own extraction, not
a sign-off.

What this run shows
-------------------

- The stages through the eco rebuild from an empty build folder in 2 hours 23 minutes on 14 threads, against
  about 4 hours 42 minutes for the same stages in ``final-7``; the eco's result has setup +35.1 ps and one endpoint
  under 10 ps less at FF than before.
- The hold round's route of two passes was not reliable: a DRT-1231 at its first call sends neighbour nets back to
  the router, and a later call in the same session neither clears nor repairs the violations left. One call that
  runs to the router's later passes ended clean, spacing markers on clock nets included.
- With both mends the whole flow ran to ``SIGNOFF PASS`` (below). A clean run on one commit should take about 4 hours
  30 minutes on 14 threads: 2 hours 23 minutes through the eco, 42 minutes for the round, and final, views, own
  checks, views check and sign-off in about 25 minutes plus the 17 minutes of ``signoff run``.

Third invocation: hold round, final, views, sign-off
----------------------------------------------------

``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record --release"`` on commit ``b94f371``, started at 04:17:27 UTC in the
same build folder, kept the stamps through the eco and ran:

.. code-block:: text

   eco_hold: DRT-1231; 74 nets around g_tile\[0\].u_tile.u_engine.result\[81\]$_SDFF_PP1_ lose their wires, attempt 1
   violations by pass: 583, 431, 421, 6, 0
   eco_hold: 0 routing violations left (), 0 of them on the 80 nets routed again
   eco_hold: after setup 35.7 ps, hold 11.0 ps, 0 hold endpoints failing, 0 slew violations
   eco_hold: after worst clock-pin slew at TC 41.700 ps, 0 clock pins over 59.0 ps
   stamps: eco_hold.217a3a1c223d260b (04:59:49), final.6ffee118390ba847 (05:03:07), views.e5e83203feef8d61
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   xstate_sim: PASS 48 cycles, no unknown control output          (RTL and final netlist)
   scan_shift: PASS 16 chains
   CHECK slvt_share PASS 4.69% of 105718 cells, limit 32%
   CHECK start_utilization PASS 56.03% in 2_floorplan.odb, target 56.0 +- 0.5 points
   CHECK placed_cells PASS 105718 placed cells against the planned 106000 (-0.3%, limit 10%) and the requirements' estimate of about 50000
   views check layout: 7 passed, 0 failed      views check timing: 12 passed, 0 failed
   views check func: 8 passed, 0 failed        views check shift: 6 passed, 0 failed       views check gds: 5 passed, 0 failed
   views check cases: 5 of 5 failed as intended

The round took 42 minutes and gave the figures of the trial above, and ``make signoff`` exited 2 for its sign-off
step. ``signoff run signoff/zinnia_vrf.toml --record`` then ran alone on the build, from 05:10 to 05:27 UTC:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 600 s
   figures: bench_correlations_per_cycle=64 synth_cells=90664 die_area_um2=46089 core_area_um2=44226 cell_area_um2=13954
            wire_length_um=8.1068e+05 power_mw=87.097 period_ns=1 setup_slack_ns=0.035739 hold_slack_ns=0.011008
   SIGNOFF PASS zinnia_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds the figures that this run recorded.

``signoff run signoff/zinnia_vrf.toml --release --out build/signoff/release`` then ran on the same build, from 05:28
to 05:39 UTC, and compared its figures with that record:

.. code-block:: text

   SIGNOFF PASS zinnia_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass on this layout. It is still not released, since the build spans three commits.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-7``
     - ``final-9``
   * - Setup at SS / TT / FF, ``func``
     - +18.1 / +167.1 / +231.9 ps
     - +35.7 / +165.4 / +231.7 ps
   * - Hold at SS / TT / FF, ``func`` and ``shift``
     - +15.1 / +18.8 / +10.6 ps
     - +15.8 / +21.4 / +11.0 ps
   * - Setup in ``shift`` at SS / TT / FF
     - +5.416 / +5.581 / +5.672 ns
     - +5.422 / +5.585 / +5.676 ns
   * - Worst hold path at FF
     - ``u_symbol_out.sym_tdata[114]`` to ``g_tile[3].u_tile.u_engine.result[234]`` (SI)
     - ``u_symbol_out.sym_tdata[126]`` to ``g_tile[3].u_tile.u_engine.result[103]`` (SI)
   * - Slew, capacitance
     - 0 pins over, worst 295.1 ps at FF
     - 0 pins over, worst 312.6 ps at FF
   * - Clock-pin slew at TT; port registers at SS / TT / FF
     - 58.5 ps; 45.5 / 34.7 / 29.6 ps
     - 41.7 ps; 47.0 / 33.7 / 28.1 ps
   * - Static drop VDD / VSS, power at TT
     - 1.48% / 1.35%, 87.16 mW
     - 1.46% / 1.34%, 87.10 mW
   * - DRC
     - 0 beyond a stock block's, 99 of 494 windows, 46,521 stock-rule markers
     - 0 beyond a stock block's, 99 of 494 windows, 46,280 stock-rule markers
   * - Routing, LVS
     - clean, 0 opens in 107,679 signal nets, 810,820 um
     - clean, 0 opens in 107,390 signal nets, 810,678 um
   * - Spacing markers on clock nets reported by the hold round's route
     - 432
     - 0
   * - Placed cells
     - 106,007
     - 105,718

Hold buffers
------------

scripts/hold_buffers.tcl on ``6_final.odb`` and ``6_final.spef``:

.. code-block:: text

   hold_buffers: 12723 hold buffers by name (hold<N> 12609, eco_delay_<N> 112, eco_hold_delay_<N> 2), 0 delay cells under other names
   hold_buffers: shift                 7752 buffers in  7562 chains,  7562 endpoints
   hold_buffers: functional            1955 buffers in  1884 chains,  2036 endpoints
   hold_buffers: shift and functional  2554 buffers in  1481 chains,  3757 endpoints
   hold_buffers: port input             462 buffers in   384 chains, 14475 endpoints
   hold_buffers: 13507 scan links from a QN to an SI, 16 chain heads from ports
   hold_buffers: links with hold buffers     9043,  1513 on the same clock leaf,  7530 across leaves
   hold_buffers: links without hold buffers  4464,  3091 on the same clock leaf,  1373 across leaves
   hold_buffers: skew BC (FF) with hold buffers    mean  +1.0 ps, min -29.0, p50  +0.1, p90  +8.1, p99 +23.8, max +41.8
   hold_buffers: skew BC (FF) without hold buffers mean  -2.1 ps, min -43.4, p50  -0.1, p90  +0.6, p99  +2.4, max +14.9

Clock insertion
---------------

scripts/clock_insertion.tcl on ``6_final.odb`` and the views' SPEF, one corner a session, ``func`` constraints:

.. code-block:: text

   clock_insertion: SS core_clk register pins 13448, insertion 318.4 to 438.4 ps, mean 395.9 ps, spread 120.0 ps
   clock_insertion: SS core_clk sram pins 8, insertion 216.5 to 260.8 ps, mean 230.3 ps, spread 44.3 ps
   clock_insertion: SS cfg_clk register pins 75, insertion 403.0 to 404.2 ps, mean 403.6 ps, spread 1.2 ps
   clock_insertion: TT core_clk register pins 13448, insertion 248.0 to 333.0 ps, mean 304.5 ps, spread 85.0 ps
   clock_insertion: TT core_clk sram pins 8, insertion 176.1 to 201.8 ps, mean 183.9 ps, spread 25.7 ps
   clock_insertion: TT cfg_clk register pins 75, insertion 292.9 to 294.1 ps, mean 293.5 ps, spread 1.2 ps
   clock_insertion: FF core_clk register pins 13448, insertion 208.8 to 275.6 ps, mean 254.7 ps, spread 66.8 ps
   clock_insertion: FF core_clk sram pins 8, insertion 152.2 to 169.5 ps, mean 158.3 ps, spread 17.3 ps
   clock_insertion: FF cfg_clk register pins 75, insertion 227.6 to 229.0 ps, mean 228.3 ps, spread 1.4 ps

Layout
------

.. image:: final-9.png
   :alt: Floorplan of run final-9

The picture shows the floorplan of the final layout, drawn by scripts/layout_picture.py from its DEF, with the eight
SRAMs, their orientation and pin edge (red), the four tile channels, the west and east columns, the middle band and
every placed cell other than fill, decap and tap cells.
