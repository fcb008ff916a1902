Run final-9: rebuild from an empty build folder, stopped in the hold round
=========================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record --release"`` ran in a fresh clone of commit ``90d4b84`` with an
empty build folder outside the checkout, as the clean run and the release run of release 1.0. It built synthesis
through the eco in 2 hours 23 minutes and stopped in the hold round. The round was mended (commit ``dfa781d``), the
clone was brought to that commit, and ``make signoff`` with the same arguments ran again in the same build folder;
``make`` kept the stages through the eco, whose stage hashes both commits give alike, and ran the round again. The
round's route then left violations on its own nets, and the run was stopped. Final, views and sign-off did not run
in these two invocations, so they give no sign-off and no release.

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
- A third invocation of ``make signoff`` on commit ``b94f371`` in the same build folder runs the round of that commit
  and the final stage, views and sign-off; it is recorded apart when it ends. The clean run on one commit and
  release 1.0 wait for the next session.
