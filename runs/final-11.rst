Run final-11: release run of 1.0, clean rebuild on one commit, signed off
=========================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of commit ``15494a2``
with an empty build folder outside the checkout, from 15:37:51 to 19:26:31 UTC (3 hours 49 minutes), and exited 0:
every stage from synthesis to the final layout, the views, ``signoff run signoff/zinnia_vrf.toml --record``, the own
checks and the views check with its bad cases. ``signoff run signoff/zinnia_vrf.toml --release --out
build/signoff/release`` then ran on the same build, from 19:32:03 to 19:45:58 UTC, and passed. ``signoff/pending`` is
empty. No other job ran on the machine during the stages; the test command (``bash .ci/run``) and the report scripts
below ran after them, beside the release bars.

Commit ``15494a2`` differs from ``b47ccb5``, the commit of `final-10 <final-10.rst>`_, in three stage inputs: the
eco and its hold round share one procedure for their last steps (flow/eco_common.tcl, commit ``956ea72``), and the
views stage shares one filter of the constraints with the model derate report (flow/sdc_without.tcl, ``5dab816``).
Synthesis through detailed route kept their stamps; the eco, hold round, final and views stages have new ones. The
commit also holds the shared own-check and report scripts of ``cae8679`` and documents only.

Stages
------

Wall times are taken from the stage stamps, which ``make`` writes at the end of each stage. This machine took longer
than ``final-10``'s on the same stage inputs (detailed route 46.8 minutes in the router's session against 42.5, with
the same stamp and the same violations by iteration), so the differences in wall time are the machine's.

.. list-table::
   :header-rows: 1

   * - Stage (stamp)
     - Wall time
     - Figures of this run
     - Against ``final-10``
   * - Synthesis (``synth.0efbb61563ddf558``)
     - 1.5 minutes
     - 90,664 cells
     - same stamp, equal
   * - Floorplan (``floorplan.003e73a62d90980d``)
     - 1 minute
     - utilization 56.03% at the start
     - same stamp, equal
   * - Placement (``place.c56181c3e1faafcd``)
     - 7.5 minutes
     - 90,510 placed cells
     - same stamp, equal; 6 minutes
   * - Clock tree and its repair (``cts.904fb83b9d0e7448``)
     - 7.5 minutes
     - 92,968 cells with the tree, 100,561 after its repair
     - same stamp, equal; 6 minutes
   * - Global route and its repair (``grt.2019b33d36d5d248``)
     - 20 minutes
     - 102,765 cells
     - same stamp, equal; 16 minutes
   * - Detailed route (``route.cbe1bd174dcb059e``)
     - 47 minutes (46.8 in the router's session, peak 40.6 GB)
     - violations by iteration 22,457, 2,135, 1,132, 17, 1, 1, 0
     - same stamp, equal; 43 minutes
   * - Eco (``eco.8dc61be9725eaa4b``)
     - 71.5 minutes
     - 2,950 new cells, one changed; 22,254 nets to route again; violations 23,204, 2,180, 1,399, 20, 5, 4, 4, 0;
       after: setup +35.1 ps at WC, hold +15.6 / +1.7 / +10.9 ps at WC / BC / TC
     - new stamp (``eco.8dca8c4bb3da69e1``), equal figures; 63 minutes
   * - Hold round (``eco_hold.ae57b91826b60fad``)
     - 46 minutes
     - one leaf driver to SLVT, one clock buffer, 2 delay cells; DRT-1231 at the scan-enable pin of
       ``g_tile[0].u_tile.u_engine.result[81]``, 74 nets released; after: setup +35.7 ps, hold +11.0 ps, clock pins
       41.7 ps at TC
     - new stamp (``eco_hold.217a3a1c223d260b``), equal figures; 43 minutes
   * - Final (``final.1cc6e4e245e0b8d4``)
     - 3.5 minutes
     - 105,718 placed cells
     - new stamp, equal
   * - Views (``views.f2e9693dd042a8d8``)
     - 3.5 minutes
     - LEF, SPEF, both SDCs, SS and FF Liberty, GDS, netlist
     - new stamp; views check figures equal
   * - ``signoff run --record``, own checks, views check
     - 20 minutes
     - below
     - 19 minutes

The run through the eco took 2 hours 35 minutes.

Sign-off
--------

``signoff run signoff/zinnia_vrf.toml --record`` inside ``make signoff`` (slowest checks):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 179 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  power        4 of 4 items passed, 324 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  drc          3 of 3 items passed, 517 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  clocks       16 of 16 items passed, 591 s
   SIGNOFF PASS zinnia_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that it wrote is byte for byte runs/signoff.csv as committed: every recorded figure equals ``final-10``'s.
Among sign-off's figures, only the simulation time of the RTL bench differs (``rtl_simulation_s`` 0.274 s).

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

From sign-off's report on this run (build/signoff/zinnia_vrf/report.json) unless a script is named. Each equals
``final-10``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-11``
   * - Setup, ``func``, at SS / TT / FF
     - +35.7 / +165.4 / +231.7 ps; TNS 0
   * - Setup, ``shift``, at SS / TT / FF
     - +5.422 / +5.585 / +5.676 ns
   * - Hold, both modes, at SS / TT / FF
     - +15.8 / +21.4 / +11.0 ps
   * - Clock-pin slew at TT; port registers against the mean arrival
     - 41.7 ps; 47.0 ps at SS
   * - Static drop VDD; power at TT
     - 1.46%; 87.10 mW
   * - DRC
     - 0 markers beyond a stock block's, 46,280 stock-rule markers not judged
   * - Routing
     - 0 router violations, 810,678 um of wire, 987,216 vias
   * - Cells
     - 90,664 synthesized, 105,718 placed, SLVT 4.69%

Report scripts
--------------

Each ran on this run's final database, its SPEF and its views, after ``make signoff``, and printed the same lines as
on ``final-10`` (its run record):

- scripts/hold_buffers.tcl: 12,723 hold buffers (7,752 shift, 1,955 functional, 2,554 both, 462 port input); 7,530 of
  the 9,043 scan links with hold buffers across clock leaves.
- scripts/clock_insertion.tcl, one corner a session: ``core_clk`` registers 318.4 to 438.4 ps at SS, 208.8 to 275.6 ps
  at FF; SRAM clock pins 216.5 to 260.8 ps at SS, 152.2 to 169.5 ps at FF; ``cfg_clk`` 403.0 to 404.2 ps at SS.
- scripts/model_derate.tcl on the views: late 1.07 / 1.08 and early 0.76 / 0.78 at SS / FF, with the same added
  clock uncertainty and the same boundary paths as in the integration notes.
- ``make final-report`` (WC and BC in one session, 4 threads; 77 minutes beside nothing else): SRAM clock lead at BC
  (FF) 78.4, 78.7, 84.6, 82.6, 71.7, 70.1, 86.8 and 84.5 ps for banks ``t0e`` to ``t3o``, 70.1 to 86.8 ps, against the
  specification's 60 ps; 116.4 to 161.6 ps at WC (SS). Each equals ``final-10``'s.

Test command
------------

``bash .ci/run`` in a fresh clone of ``15494a2``, with every variable but PATH cleared and an empty HOME, after the
stages: 9 passed, 0 failed, in 1,309 s.

Layout
------

scripts/layout_picture.py on this run's final DEF wrote a picture byte for byte equal to runs/final-9.png, which the
README shows.
