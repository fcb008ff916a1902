Runs
====

Every run below was made from the committed scripts with ``make`` in a build folder outside the repository, on 7 threads
up to ``final-2``, on 14 for ``final-3``, ``final-5`` and ``final-6``, on 2 for ``tree-1`` and ``tree-3``, on 4 for ``route-3``, on 8 for ``tree-2`` and ``route-4``, on 8 to 14 for ``final-8``, on 14 for ``final-9``, ``final-10`` and ``final-11``, and as its row says for ``final-12``, ``tree-4``, ``final-13`` and ``final-14``.
Slack is at SS (WC libraries, 0.63 V, 100 C) for setup and at FF (BC) for hold, with 5% on-chip variation and the
specification's uncertainty. Before the clock tree, clocks are ideal, so hold figures are indicative only.
Functional slack is with ``scan_en`` at 0. Area is standard-cell area without SRAMs and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk / cfg_clk
     - TNS core_clk
     - Hold core_clk / cfg_clk
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - ``synth-settings``
     - working copy before ``e1f1e3a``
     - synthesis, three settings
     - +113 ps (ideal, no wires)
     - 0
     -
     -
     -
     - 91,023
     - 10,915
   * - ``place-1``
     - RTL of ``e1f1e3a``, scripts before ``58843ac``
     - global and detailed placement
     - +68.9 ps / +427.8 ps
     - 0
     - -8.7 ps / -1.6 ps
     - 0
     -
     - 90,823
     - 12,274
   * - ``place-2``
     - ``58843ac``
     - global and detailed placement
     - +56.5 ps / +403.2 ps
     - 0
     - -8.4 ps / -1.8 ps
     - 0
     -
     - 90,331
     - 12,226
   * - ``route-1``
     - ``a07ec52``
     - clock tree, global route
     - +14.6 ps / +344.2 ps (global route estimate)
     - 0
     - -6.5 ps / +2.6 ps
     - 0
     -
     - 105,378
     -
   * - ``route-2``
     - ``a07ec52``
     - first pass of detailed route on ``route-1``, stopped in the second pass
     -
     -
     -
     - 0
     - 29,184 after the first pass
     - 105,378
     -
   * - ``final-1``
     - RTL ``fa77da1``, route ``628daa5``, sign-off ``dc1dd94``
     - GDS after the first pass of detailed route, whole sign-off
     - -33.6 ps (worst of both clocks, sign-off, extracted)
     - -131.3 ps (6 endpoints)
     - -39.0 ps at SS, -23.2 ps at FF (core_clk, from ``scan_in[7]``)
     - 0
     - 26,149 router violations, 586 DRC markers beyond a stock block's
     - 102,925
     - 13,462
   * - ``final-2``
     - eco ``20536aa`` on ``final-1``, sign-off ``931f9c3``
     - eco with a full reroute (first pass), GDS, whole sign-off
     - -23.1 ps (sign-off, extracted)
     - -79.9 ps (6 endpoints)
     - +1.6 ps at FF, +6.2 ps at SS
     - 0
     - 51,328 router markers, 34,533 DRC markers beyond a stock block's
     - 103,757
     - 13,528

   * - ``final-3``
     - RTL ``fa77da1``, flow ``2cff250``, eco ``dc6003d``
     - second full pass from an empty build folder, every stage by ``make``
     - +10.3 ps (sign-off, extracted)
     - 0
     - -1.4 ps at FF (2 endpoints), +5.5 ps at SS
     - 0
     - 0 router violations; 127 DRC markers beyond a stock block's
     - 106,349
     - 13,618 at global route
   * - ``tree-1``
     - ``a626f89`` on the placement of ``final-3``
     - clock tree, trial
     -
     -
     -
     -
     -
     - 6,297 hold buffers (10,241 in ``final-3``)
     -

   * - ``route-3``
     - ``bd80740``
     - clock tree and global route, 4 threads
     - +7.9 ps (global route estimate)
     - 0
     - +12.0 ps (global route estimate)
     - 0
     -
     - 102,917
     - 13,755

   * - ``tree-2``
     - ``e8e680c``
     - clock tree, 8 threads
     - +16.6 ps (placement parasitics)
     - 0
     - -10.7 ps at FF (92 endpoints, sample port)
     -
     -
     - 99,076
     - 13,359

   * - ``route-4``
     - ``e8e680c``
     - global route of ``tree-2``, 8 threads
     - +9.9 ps (global route estimate)
     - 0
     - +11.7 ps (global route estimate); -1.6 ps at TT
     - 0
     -
     - 102,929
     -

   * - ``final-4``
     - RTL ``fa77da1``, flow ``e8e680c``, eco ``5463b08``
     - third full pass, eco, whole sign-off of the eco result
     - +23.5 ps (sign-off, extracted)
     - 0
     - -10.9 ps at FF (2 endpoints), +13.4 ps at SS, +1.2 ps at TT
     - 0
     - 0 router violations; 0 DRC markers beyond a stock block's
     - 103,108
     - 13,769
   * - ``final-5``
     - RTL ``fa77da1``, flow ``e8e680c``, eco ``5a61240``
     - eco of the third pass again, 15 ps hold margin and clock wires kept, whole sign-off
     - +18.0 ps (sign-off, extracted)
     - 0
     - +3.3 ps at FF, +15.1 ps at SS, +15.8 ps at TT
     - 0
     - 0 router violations; 0 DRC markers beyond a stock block's
     - 106,000
     - 13,980
   * - ``final-6``
     - RTL ``fa77da1``, flow ``e8e680c``, eco ``5a61240``, hold round ``53799ae``
     - hold round on the eco result of ``final-5``, whole sign-off: ``SIGNOFF PASS``
     - +18.1 ps (sign-off, extracted)
     - 0
     - +3.3 ps at FF, +15.1 ps at SS, +15.8 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's
     - 106,001
     - 13,980
   * - ``final-7``
     - ``fd5af03``
     - rebuild from an empty build folder through the eco, 14 threads (placement on 8); hold round to 10 ps
     - +18.0 ps (eco's own timing, extracted)
     - 0
     - +3.3 ps at FF after the eco; +10.6 ps at FF, +15.1 ps at SS, +18.8 ps at TT after the hold round (its own timing, not signed off)
     - 0
     - 0 router violations in the eco; 432 spacing markers on clock nets in the round, as in ``final-6``
     - 106,000 after the eco
     -
   * - ``final-7`` sign-off
     - hold round ``b2c3e65``, sign-off configuration ``c406db6``
     - hold round run again on the eco result of ``final-7``, final, views, whole sign-off: ``SIGNOFF PASS``
     - +18.1 ps (sign-off, extracted)
     - 0
     - +10.6 ps at FF, +15.1 ps at SS, +18.8 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's
     - 106,007
     - 13,981
   * - ``tree-3``
     - ``9ff9a87`` with the hold margin of ``195415f``, 2 threads
     - clock tree and global route on the placement of ``final-7``
     - +8.6 ps / n.a. (global route estimate)
     - 0
     - +12.0 ps
     - 0
     -
     - 102,765 after global route
     -
   * - ``final-8``
     - eco of ``254a884``, ``c5ca1c0`` and ``0f1d768`` on the stage inputs of ``b2c3e65``, 8 to 14 threads
     - incremental eco on the detailed route of ``final-7``, stopped in its route; delay cells ahead of the full-route eco
     - +23.1 ps after the full-route eco (its own timing, extracted)
     - 0
     - +8.7 ps at FF, +15.1 ps at SS, +16.6 ps at TT after the full-route eco, 1 endpoint under 10 ps
     - 0
     - incremental: DRT-1231 in the third router pass, 41 violations on its nets after two; full route: 0 router violations; hold round after it: 2 violations on its nets
     - 105,993 after the eco
     -
   * - ``final-9``
     - ``90d4b84`` through the eco; hold round, final, views and checks ``b94f371``; 14 threads
     - rebuild from an empty build folder through the eco in 2 h 23 min; hold round stopped twice and mended (``dfa781d``, ``b94f371``); final, views, sign-off: ``SIGNOFF PASS``
     - +35.7 ps (sign-off, extracted)
     - 0
     - +11.0 ps at FF, +15.8 ps at SS, +21.4 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's; 0 spacing markers left by the hold round
     - 105,718
     - 13,954
   * - ``final-10``
     - ``b47ccb5``, 14 threads
     - one uninterrupted ``make signoff`` from an empty build folder in 3 h 24 min (2 h 15 min through the eco): ``SIGNOFF PASS``, own checks and views check passed; ``--release`` passed apart
     - +35.7 ps (sign-off, extracted)
     - 0
     - +11.0 ps at FF, +15.8 ps at SS, +21.4 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's; 0 spacing markers left by the hold round
     - 105,718
     - 13,954
   * - ``final-11``
     - ``15494a2``, 14 threads
     - release run of 1.0: one uninterrupted ``make signoff`` from an empty build folder in 3 h 49 min (2 h 35 min through the eco), new eco, hold round, final and views stamps: ``SIGNOFF PASS``, own checks and views check passed; ``--release`` passed apart
     - +35.7 ps (sign-off, extracted)
     - 0
     - +11.0 ps at FF, +15.8 ps at SS, +21.4 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's; 0 spacing markers left by the hold round
     - 105,718
     - 13,954
   * - ``final-12``
     - ``9b9d3a8`` (tag ``v1.0``) rebuilt through global route on 14 threads; then the flow of the next commit but for the order within a leaf (by clock arrival), on 4 threads to global route and 14 after
     - release 1.0 stopped at the detailed route; the new order through the eco
     - +10.7 ps after the detailed route (extracted, before the eco); -0.8 ps after global route
     - 0
     - -1.0 ps at FF after the detailed route, before the eco
     - 0
     - 0 router violations after the detailed route
     - 96,722 after global route; 190 added by the eco
     -
   * - ``tree-4``
     - working copy of the next commit, 4 threads
     - tree stage and global route of the committed order (placement order within a leaf), on the placement of ``final-12``
     - +11.6 ps after the setup repair of global route
     - 0
     - not read (global route stopped by the memory guard during its hold repair)
     - 0
     -
     - 95,831 after the tree's repair
     -
   * - ``final-13``
     - ``775b779`` (stage inputs) and ``7f3b6b3`` (sign-off), 13 threads
     - ECO 1: the frozen RTL with the patch of eco/, flow of release 1.0, ``scan_en`` free in ``shift``; ``make final views`` from an empty build folder in 4 h 18 min, then ``make signoff``: ``SIGNOFF PASS``, own checks and views check passed
     - +13.9 ps (sign-off, extracted)
     - 0
     - +11.2 ps at FF, +17.7 ps at SS, +14.0 ps at TT
     - 0
     - 0 routing violations in sign-off; 0 DRC markers beyond a stock block's
     - 105,361
     - 13,919
   * - ``final-14``
     - ``8f6c13f`` (stages through the eco), ``bd3505e`` (hold round, final, views and sign-off), 13 threads
     - ECO 2: the frozen RTL with both patches of eco/, flow of release 1.0; ``make final views`` from an empty build folder in 4 h 17 min, the hold round again with 20 router passes, then ``make signoff``: ``SIGNOFF PASS``, own checks and views check passed
     - +24.1 ps (sign-off, extracted)
     - 0
     - +10.1 ps at FF, +12.5 ps at SS, +18.0 ps at TT
     - 0
     - 0 routing violations in sign-off (2 after the first hold round, 5 passes); 0 DRC markers beyond a stock block's
     - 105,243
     - 13,902

Records: `synth-settings <synth-settings.rst>`_, `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_.
A clock-tree trial on ``place-2`` stopped in legalization and is recorded in `place-2 <place-2.rst>`_.
The clock tree and global route are recorded in `route-1 <route-1.rst>`_, the stopped detailed route in
`route-2 <route-2.rst>`_, the first pass to GDS with its sign-off in `final-1 <final-1.rst>`_, and its eco in `final-2 <final-2.rst>`_. The second full pass is `final-3 <final-3.rst>`_, the tree trial on its
placement `tree-1 <tree-1.rst>`_, the global route of the later tree and grid `route-3 <route-3.rst>`_, the tree of the third pass
`tree-2 <tree-2.rst>`_, its global route `route-4 <route-4.rst>`_, the third pass to GDS with its sign-off
`final-4 <final-4.rst>`_, its eco run again with the clock wires kept `final-5 <final-5.rst>`_, and the hold round on that eco result,
signed off, `final-6 <final-6.rst>`_. The rebuild from an empty build folder through the eco, and the hold round to
10 ps on it with its sign-off, are `final-7 <final-7.rst>`_. The faster tree and global route are
`tree-3 <tree-3.rst>`_, the incremental eco `final-8 <final-8.rst>`_, and the rebuild from an empty build folder whose hold
round was mended twice, signed off, `final-9 <final-9.rst>`_. The first uninterrupted ``make signoff`` from an empty
build folder on one commit, signed off and passing ``--release``, is `final-10 <final-10.rst>`_, and the release run of 1.0 on the eco's and the
views' shared procedures is `final-11 <final-11.rst>`_. Release 1.0 rebuilt through global route with its hold cause
table, the chains ordered by clock leaf through the eco, and the tree stage and global route of the committed order
(``tree-4``) are recorded in `final-12 <final-12.rst>`_. The layout of ECO 1, signed off, is `final-13 <final-13.rst>`_, and that of ECO 2, signed off after its hold round was run again, `final-14 <final-14.rst>`_.

runs/signoff.csv is generated by ``signoff run signoff/zinnia_vrf.toml --record``. Its figures are those of the
sign-off of ``final-14``.
