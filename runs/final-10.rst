Run final-10: clean rebuild on one commit, signed off
====================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of commit ``b47ccb5``
with an empty build folder outside the checkout, from 06:12:49 to 09:37:11 UTC (3 hours 24 minutes), and exited 0:
every stage from synthesis to the final layout, the views, ``signoff run signoff/zinnia_vrf.toml --record``, the own
checks and the views check with its bad cases. ``signoff run signoff/zinnia_vrf.toml --release --out
build/signoff/release`` then ran on the same build, from 09:55:50 to 10:05:34 UTC, and passed. ``signoff/pending``
is empty. Only short, light jobs ran beside the stages: the four-state reset simulation of the RTL (15 seconds), one
scan shift check on ``final-9``'s netlist (about a minute, during the tree stage) and two OpenSTA sessions of two
threads (about four minutes, during global route); none ran during the detailed route or the eco.

The build folder and the files collected from it (the logs of the report scripts and the layout picture) were lost
with the machine after the run; the lines below were copied from them while they stood, and the picture compared
byte for byte equal to runs/final-9.png.

Stages
------

Wall times are taken from the stage stamps, which ``make`` writes at the end of each stage. The last column gives the
figures of ``final-9``, the same stage inputs built across three invocations on commits ``90d4b84``, ``dfa781d`` and
``b94f371`` (runs/final-9.rst), and of ``final-7``, the stage inputs before the tree trims, the tree's hold margin of
8 ps, the eco's delay cells and the hold round's six-pass route.

.. list-table::
   :header-rows: 1

   * - Stage (stamp)
     - Wall time
     - Figures of this run
     - ``final-9``; ``final-7``
   * - Synthesis (``synth.0efbb61563ddf558``)
     - 1 minute
     - 90,664 cells
     - equal; equal
   * - Floorplan (``floorplan.003e73a62d90980d``)
     - 1 minute
     - utilization 56.03% at the start
     - equal; equal
   * - Placement (``place.c56181c3e1faafcd``)
     - 6 minutes
     - 90,510 placed cells
     - equal; equal
   * - Clock tree and its repair (``cts.904fb83b9d0e7448``)
     - 6 minutes
     - 92,968 cells with the tree (2,458 tree cells), 100,561 after its repair
     - equal; 43 minutes, 99,076 after the repair
   * - Global route and its repair (``grt.2019b33d36d5d248``)
     - 16 minutes
     - 102,765 cells
     - 18 minutes, equal; 46 minutes, 102,929 cells
   * - Detailed route (``route.cbe1bd174dcb059e``)
     - 43 minutes (42.5 in the router's session, peak 40.1 GB)
     - violations by iteration 22,457, 2,135, 1,132, 17, 1, 1, 0; 809,603 um of wire
     - equal; 82 minutes
   * - Eco (``eco.8dca8c4bb3da69e1``)
     - 63 minutes (router 50.9 minutes, peak 41.7 GB in the router)
     - 2,950 new cells (112 delay cells in three passes), one changed; violations 23,204, 2,180, 1,399, 20, 5, 4, 4, 0;
       after: setup +35.1 ps at WC, hold +15.6 / +1.7 / +10.9 ps at WC / BC / TC; 105,715 cells
     - equal; 111 minutes, 106,000 cells
   * - Hold round (``eco_hold.217a3a1c223d260b``)
     - 43 minutes (router 27.5 minutes, peak 42.4 GB)
     - one leaf driver to SLVT, one clock buffer, 2 delay cells; DRT-1231 at the scan-enable pin of
       ``g_tile[0].u_tile.u_engine.result[81]``, 74 nets released; violations 583, 431, 421, 6, 0; 0 left, none on a
       clock net; 105,718 cells
     - equal (third invocation); 52 minutes, 432 clock-net markers left
   * - Final (``final.6ffee118390ba847``)
     - 3 minutes
     - 105,718 placed cells
     - equal; 106,007
   * - Views (``views.e5e83203feef8d61``)
     - 4 minutes
     - LEF, SPEF, both SDCs, SS and FF Liberty, GDS, netlist
     - equal stamp
   * - ``signoff run --record``, own checks, views check
     - 19 minutes
     - below
     -

The cells are counted as the own size check counts placed cells (standard cells and tie cells, without taps, fillers
and SRAMs), on each stage's database. The run through the eco took 2 hours 15 minutes.

The hold round's lines:

.. code-block:: text

   eco_hold: 3 new or changed cells, 6 nets to route again, 2 of them clock nets
   eco_hold: DRT-1231; 74 nets around g_tile\[0\].u_tile.u_engine.result\[81\]$_SDFF_PP1_ lose their wires, attempt 1
   [INFO DRT-0199]   Number of violations = 583.
   [INFO DRT-0199]   Number of violations = 431.
   [INFO DRT-0199]   Number of violations = 421.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco_hold: 0 routing violations left (), 0 of them on the 80 nets routed again
   eco_hold: after setup 35.7 ps, hold 11.0 ps, 0 hold endpoints failing, 0 slew violations
   eco_hold: after worst clock-pin slew at TC 41.700 ps, 0 clock pins over 59.0 ps

Sign-off
--------

``signoff run signoff/zinnia_vrf.toml --record`` inside ``make signoff``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 156 s
   PASS  gatesim      22 of 22 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  drc          3 of 3 items passed, 496 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  clocks       16 of 16 items passed, 538 s
   figures: bench_correlations_per_cycle=64 synth_cells=90664 die_area_um2=46089 core_area_um2=44226 cell_area_um2=13954
            wire_length_um=8.1068e+05 power_mw=87.097 period_ns=1 setup_slack_ns=0.035739 hold_slack_ns=0.011008
   SIGNOFF PASS zinnia_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that it wrote is byte for byte runs/signoff.csv as committed from ``final-9``. Of the 245 items in the
report of this sign-off, 243 have the same text as in ``final-9``'s report; the other two differ only in the path of
the build folder. Of the recorded figures, only the simulation time of the RTL bench differs (0.261 s against
0.233 s).

The own checks and the views check in the same ``make signoff``:

.. code-block:: text

   xstate_sim: PASS 48 cycles, no unknown control output          (RTL and final netlist)
   scan_shift: PASS 16 chains
   CHECK slvt_share PASS 4.69% of 105718 cells, limit 32%
   CHECK start_utilization PASS 56.03% in 2_floorplan.odb, target 56.0 +- 0.5 points
   CHECK placed_cells PASS 105718 placed cells against the planned 106000 (-0.3%, limit 10%) and the requirements' estimate of about 50000
   views check layout: 7 passed, 0 failed
   views check timing: 12 passed, 0 failed
   views check func: 8 passed, 0 failed
   views check shift: 6 passed, 0 failed
   views check gds: 5 passed, 0 failed
   views check cases: 5 of 5 failed as intended

``signoff run signoff/zinnia_vrf.toml --release --out build/signoff/release``, apart:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS zinnia_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From sign-off's items on this run unless a script is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-10``
   * - Setup, ``func``, at SS / TT / FF
     - +35.7 / +165.4 / +231.7 ps; TNS 0
   * - Setup, ``shift``, at SS / TT / FF
     - +5.422 / +5.585 / +5.676 ns
   * - Hold, both modes, at SS / TT / FF
     - +15.8 / +21.4 / +11.0 ps
   * - Worst setup path at SS
     - ``u_op_port.head[56]`` to ``u_map_regs.g_map[14].g_pointer[5].value[8]``
   * - Slew and capacitance
     - 0 pins over, worst 312.6 ps at FF
   * - Clock-pin slew at TT; port registers at SS / TT / FF
     - 41.7 ps; within 47.0 / 33.7 / 28.1 ps of the mean arrival
   * - Static drop VDD / VSS; power at TT
     - 1.46% / 1.34%; 87.10 mW
   * - DRC
     - 0 markers beyond a stock block's, 99 of 494 windows, 46,280 stock-rule markers not judged
   * - Routing, LVS
     - clean, 0 opens in 107,390 signal nets, 810,678 um
   * - Cells
     - 90,664 synthesized, 105,718 placed (-0.3% of the planned 106,000), SLVT 4.69%
   * - Spacing markers on clock nets left by the hold round's route
     - 0

Hold buffers
------------

scripts/hold_buffers.tcl on ``6_final.odb`` and ``6_final.spef`` (WC and BC loaded in one session):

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
   hold_buffers: skew WC (SS) with hold buffers    mean  +1.7 ps, min -54.0, p50  +0.1, p90 +15.6, p99 +43.6, max +76.1
   hold_buffers: skew WC (SS) without hold buffers mean  -3.4 ps, min -79.1, p50  -0.0, p90  +0.7, p99  +4.1, max +37.4

A probe on ``final-9``'s final database read the BC clock arrival at 34 register clock pins spread over every unit
(``flow/clock_arrival.tcl``) once with WC and BC loaded and once with BC alone: all 34 were equal to 0.01 ps, so the
skews above, taken with two corners loaded, are not mixed between corners.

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

Model derates
-------------

scripts/model_derate.tcl on the views of this run:

.. code-block:: text

   SS: set_timing_derate -late -cell_delay 1.07, -early -cell_delay 0.76
       added uncertainty: setup core_clk 35, cfg_clk 41; hold core_clk 37, cfg_clk 31 (ps)
   FF: set_timing_derate -late -cell_delay 1.08, -early -cell_delay 0.78
       added uncertainty: setup core_clk 23, cfg_clk 23; hold core_clk 30, cfg_clk 17 (ps)

(The lines above are a digest; the script prints each as a ``set_timing_derate`` or ``set_clock_uncertainty``
command.)

SRAM clock lead
---------------

``make final-report`` (``func`` constraints, WC and BC loaded in one session) on this run's final database gives the
clock lead of each SRAM bank over the earliest register that launches a hold path into it, against the specification's
60 ps at FF (design review DR13):

.. list-table::
   :header-rows: 1

   * - Bank
     - ``t0e``
     - ``t0o``
     - ``t1e``
     - ``t1o``
     - ``t2e``
     - ``t2o``
     - ``t3e``
     - ``t3o``
   * - Lead at BC (FF), ps
     - 78.4
     - 78.7
     - 84.6
     - 82.6
     - 71.7
     - 70.1
     - 86.8
     - 84.5

At WC (SS) the leads are 116.4 to 161.6 ps. The probe above, with BC alone and with both corners loaded, gave the same
BC clock arrivals, so the BC figures are not mixed with WC's.

Layout
------

.. image:: final-9.png
   :alt: Floorplan of run final-10, byte for byte the picture of run final-9

The picture of this run was byte for byte runs/final-9.png, which is shown. It shows the floorplan of the final layout, drawn by scripts/layout_picture.py from its DEF, with the eight
SRAMs, their orientation and pin edge (red), the four tile channels, the west and east columns, the middle band and
every placed cell other than fill, decap and tap cells.
