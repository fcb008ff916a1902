Eco trials on the detailed route of final-7
===========================================

The eco of ``final-5`` and ``final-7`` repaired hold to 15 ps with 2,731 hold buffers and then routed every signal net
again, keeping the clock wires at the start of that route. The hold round after it reported 432 metal spacing
violations, each on a clock net under the tree's non-default rule, which the eco's own route had not reported.
This run tries an incremental eco in its place (flow/eco.tcl and flow/eco_round.tcl of commit ``254a884``, taken
onto the stage inputs of ``b2c3e65`` as commit ``ba5dd55``), and then the full-route eco with delay cells ahead of its
repair, each on the detailed route of ``final-7`` copied into a new build folder.

Clock spacing after the full route
----------------------------------

The 432 markers of the hold round name 269 clock nets (and 134 other nets as their second source). The wires of those
clock nets were read from the detailed route (5_route.odb) and from the eco result (5_4_eco.odb) as sets of points
and vias on each layer: 255 of the 269 differ. The eco's full route therefore ripped up and rerouted clock wires that
it had been given as kept, without their 36 nm spacing, and reported no violation at its end, while an incremental
route over the same wires reports them. The markers lie between a clock wire and a supply rail, a signal wire, a
cell pin or another clock wire, all on M1 and M2 but two on M3. Their clock nets are the root nets of the gated
trees, where the tree's non-default rule applies: 139 ``clknet_0_*`` nets and 103 clock gate outputs among them, and
4 leaf nets.

``drt::check_drc`` reads the plain design rules only and does not report these markers, so it cannot stand in for
the router's count. On a window of 12 x 40 um around 104 of the markers it gave 4 markers on the detailed route and
17 on the eco result, none of them a clock spacing marker.

Hold before the eco
-------------------

On the extraction of the detailed route, endpoints under each hold slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - under 0 ps
     - under 5 ps
     - under 10 ps
     - under 15 ps
     - under 20 ps
   * - SS (WC)
     - 3
     - 3
     - 4
     - 76
     - 171
   * - FF (BC)
     - 11
     - 36
     - 155
     - 3,007
     - 6,433
   * - TT (TC)
     - 3
     - 4
     - 21
     - 47
     - 261

A margin of 10 ps needs 155 endpoints at FF, where 15 ps needed 3,007.

The new eco
-----------

Each endpoint under 10 ps at any corner gets a ``BUFx2_ASAP7_75t_L`` ahead of its pin, pass after pass while it
stays under. The cells that the repair leaves alone are locked, the nets of the new cells and the signal nets of
their row neighbours within 1 um are routed again, and the clock nets keep their wires.

.. code-block:: text

   eco: routed setup 3.7 ps, hold -28.7 ps, 0 setup and 11 hold endpoints failing, 0 slew violations
   eco: hold pass 0: 155 endpoints under 10 ps, 155 delay cells
   eco: hold pass 1: 11 endpoints under 10 ps, 11 delay cells
   eco: hold pass 2: 2 endpoints under 10 ps, 2 delay cells
   eco: 168 delay cells for hold
   eco: 169 new or changed cells, 324 nets of theirs and 1086 of their neighbours to route again, 0 of them clock nets

The first attempt, on 8 threads, routed those 1,410 nets for up to five passes of the router. Its first pass took 29
minutes over the whole die and left 4,779 violations, its second 28 minutes and 829:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 829.
   Viol/Layer          M1     M2     M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      2      0      9      0
   EOL                  0      5      1      0      0      0      0      0
   Metal Spacing      169    497     11      0      0      0      0      0
   Recheck              3     56     29      2      0      0      0      0
   Short                0     14      4      1      0      1      0      2
   eolKeepOut           0     21      2      0      0      0      0      0
   [ERROR DRT-1231] Pin g_tile\[1\].u_tile.u_bank_odd.hold_word\[25\]$_DFF_P_/SE does not have access point

The third pass stopped with DRT-1231 on the scan enable pin of a bank's hold register, a pin whose net the eco had
not touched. The round released the 83 wires around that cell and started the route again, which would have taken
another hour or more on 8 threads, so the run was stopped. ``final-3``'s incremental eco also stopped with DRT-1231
in its third pass each time, at other pins, and the hold rounds, whose routes end after the second pass, never met it.

The 677 metal spacing violations left on M1 to M3 after the second pass match the 700 (185 on M1, 515 on M2) that
the hold round of ``final-4`` met over a full route in which the clock nets had been routed again with the rest.
This suggests that the spacing markers under the tree's rule come with the first detailed route as well, and not
from the eco's full route alone: a full route does not report them, and an incremental route over the finished wires
does. No incremental route was run on the first detailed route with nothing changed, which would settle it. The
markers lie at the pins of the gated trees' root nets, and by reasoning the rule's 36 nm cannot hold there beside
cell pins and rails that stand 18 nm apart. They are at least the default spacing, so sign-off's DRC passes, and the
extraction holds their coupling. Crosstalk on those nets is not in the sign-off timing.

Second attempt: two passes and no neighbour nets
------------------------------------------------

The eco of commit ``c5ca1c0`` (branch of ``b2c3e65``) routes only the 324 nets of its 169 new and changed cells and
stops the router after its second pass, since DRT-1231 has only come in a third pass. It ran on 12 threads, 35
minutes in all, 26 of them in the router:

.. code-block:: text

   eco: 169 new or changed cells, 324 nets of theirs and 0 of their neighbours to route again, 0 of them clock nets
   [INFO DRT-0199]   Number of violations = 1498.
   [INFO DRT-0199]   Number of violations = 712.
   Viol/Layer          M1     M2     M3     V3     V4     M5     V5     M6
   CutSpcTbl            0      0      0      2      2      0      9      0
   EOL                  0      0      0      0      0      1      0      0
   Metal Spacing      169    500      3      0      0      1      0      0
   Short                0     18      2      0      0      1      0      1
   eolKeepOut           0      0      0      0      0      3      0      0
   route violations: 712 routing violations left (673 Metal Spacing, 22 Short, 13 Lef58CutSpacingTable,
     1 Lef58SpacingEndOfLine, 3 Lef58EolKeepOut), 41 of them on the 324 nets routed again
   Error: eco.tcl, 44 eco: 41 routing violations on nets that the round routed, the first Metal Spacing on
     eco_hold_buffer_net_7121224

The round stops, as it must, on a violation left on a net that it routed: 17 of the 41 are shorts on M2 at the new
delay cells. Two passes are too few for 168 new cells in this layout, and a third pass risks DRT-1231. The 669
metal spacing violations on M1 and M2 are again those under the tree's rule. Neither attempt is taken into main,
where the eco keeps its repair to 15 ps and its full route.

Delay cells ahead of the eco's repair, with its full route
----------------------------------------------------------

The eco of main keeps its repair to 15 ps and its full route, and commit ``0f1d768`` (taken into main as
``2127052``) adds ahead of that repair the delay cells of the attempts above at every endpoint under 10 ps on the
extraction, since ``repair_timing -hold`` misreads those endpoints by its own estimate. It ran on the same detailed
route on 14 threads in 77 minutes, 57 of them in the router:

.. code-block:: text

   eco: hold pass 0: 156 endpoints under 10 ps, 156 delay cells
   eco: hold pass 1: 7 endpoints under 10 ps, 7 delay cells
   eco: hold pass 2: 0 endpoints under 10 ps, 0 delay cells
   [INFO RSZ-0046] Found 2931 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2737 hold buffers.
   eco: 3064 new cells, 1 changed, 23088 nets to route again, 17003 of them beside a new or changed cell
   eco: every signal net is routed again but 1862 clock nets
   eco: after the eco setup 23.1 ps, hold 8.7 ps, 0 setup and 0 hold endpoints failing, 11 slew violations
   eco: after the eco WC setup 23.1 ps, hold 15.1 ps
   eco: after the eco BC setup 232.3 ps, hold 8.7 ps
   eco: after the eco TC setup 167.7 ps, hold 16.6 ps

The router's passes left 23,955, 2,270, 1,477, 37, 5, 1, 1 and 0 violations. On the eco's own extraction, endpoints
under each hold slack after the eco:

.. list-table::
   :header-rows: 1

   * - Corner
     - under 0 ps
     - under 5 ps
     - under 10 ps
     - under 15 ps
     - under 20 ps
   * - SS (WC)
     - 0
     - 0
     - 0
     - 0
     - 78
   * - FF (BC)
     - 0
     - 0
     - 1
     - 127
     - 3,562
   * - TT (TC)
     - 0
     - 0
     - 0
     - 0
     - 4

The eco of ``final-7`` left six endpoints under 10 ps at FF, with hold +3.3 ps, setup +18.0 ps and 19 slew misses,
so the hold round now meets one endpoint in place of six. The eco result has 105,993 placed cells (counted as the
own size check counts them), of which 12,834 are named ``hold<N>``, and 163 delay cells. The hold round, final, views and sign-off were not run on
this result, which stays a trial: its stage inputs are those of ``b2c3e65`` with the eco of ``0f1d768``.

The hold round of ``b2c3e65`` then ran on that eco result on 14 threads (39 minutes to its stop). It swapped the
same clock leaf driver to SLVT, buffered the nets over a slew limit and put one delay cell ahead of the endpoint under
10 ps, and its route of two passes ended with two violations on its own nets:

.. code-block:: text

   eco_hold: g_tile[3].u_tile.u_bank_even.hold_word[3]$_DFF_P_/SI at hold 8.7 ps, setup 355.4 ps
   eco_hold: 3 new or changed cells, 6 nets to route again, 0 of them clock nets
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 438.
   eco_hold: 438 routing violations left (436 Metal Spacing, 1 Short, 1 Lef58CutSpacingTable), 2 of them on the 6 nets routed again
   Error: eco_hold.tcl, 255 eco_hold: 2 routing violations on nets that the round routed, the first Short on net24220

The short lies on M4 between the new net of a slew buffer and the write data of an SRAM of tile 2. So the round's
route of two passes, which served ``final-6`` and ``final-7``, can leave a violation on its own nets, and a third pass
risks DRT-1231. This holds for the flow in main as well, whose hold round is the same. Final, views and sign-off were
not run.
