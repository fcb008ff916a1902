Run final-13: the layout of ECO 1
=================================

The design's RTL is the frozen RTL of commit ``fa77da1`` with eco/01_wait_unreleased_fill.patch, which make applies
to a copy (build/rtl). The flow is that of release 1.0, and the ``shift`` constraints leave ``scan_en`` free.
``make final views NUM_CORES=13`` ran in a fresh clone of commit ``775b779`` with an empty build folder outside the
checkout, from 20:45 to 01:03 UTC, and exited 0. The clone was then brought to commit ``7f3b6b3``,
which changes no stage input, and ``make signoff NUM_CORES=13 SIGNOFF_ARGS=--record`` ran there on the same build
folder, from 01:04 to 01:42 UTC (exit 0); every stage kept its stamp, so only sign-off, the own checks
and the views check ran.
Bench builds and mutants on 2 cores and a hierarchical synthesis on one ran beside the stages up to
the detailed route, and the CI rehearsal (``bash .ci/run``, 7 threads for its placement) beside the eco, so the wall
times are longer than a quiet machine's.

Cause and fix
-------------

A ``wait_next`` of release 1.0 passed on the filled bit of its half. That bit stays set from the release of a fill
until beat 0 of the next one, so a wait for a half that the DSP core had released, with the sample source paused at
the half boundary, let the next pass read the old fill. The op port now keeps a spent bit for each half, set at the
acceptance of a ``DESPREAD`` with ``release`` for it and cleared when the writer empties the half (beat 0 or
``RESTART``), and the wait passes on filled and not spent, with the waiting op's own release counted.
The bench run ``test=wait_refill,wait_release`` fails on the frozen RTL and passes on the design's RTL:

.. code-block:: text

   frozen RTL:   fail run/test=wait_refill,wait_release: BENCH FAIL, after: ERROR core cycle 608: op_ready is 1 while the op port waits for half 0 to be filled
   design's RTL: 12 of 12 runs pass; faults: wait_on_released_fill caught by bench:run/test=wait_refill,wait_release

The ``shift`` constraints of release 1.0 held ``scan_en`` at 1, so no sign-off mode timed a path from it. They now
leave it free with its input delay at 40% of the 10 ns shift period, and scripts/scan_en_timing.tcl shows every pin
that it reaches timed:

.. code-block:: text

   scan_en_timing: SS, zinnia_vrf_shift.sdc, extraction 6_final.spef
   scan_en_timing: flop  pins 13525  setup 13525 timed, worst +4783.8 ps ...  hold 13525 timed, worst +11.5 ps at u_cfg_reset.rst_early_n$_DFF_P_/SE
   scan_en_timing: gate  pins   187  setup 187 timed, worst +4858.3 ps ...  hold 187 timed, worst +325.9 ps ...
   scan_en_timing: sram  pins     8  setup 8 timed, worst +5082.7 ps ...  hold 8 timed, worst +513.2 ps ...
   scan_en_timing: FF ... flop hold +30.9 ps, gate hold +189.8 ps, sram hold +276.5 ps, setup at least +5222.1 ps
   shift constraints of release 1.0 (case tests/cases/scan_en_timing_held.sed): flop  pins 13525  setup: no path  hold: no path

These lines come from the script of the landing commit, which reads the SPEF before the constraints; the copy that
ran inside ``make signoff`` read the constraints first and gave +9.6 ps for the same hold at SS, as its port delays
took another register as the mean arrival. Sign-off's own worst hold of the ``shift`` mode at SS is +17.7 ps; the
6 ps between it and the script is not settled.

Stages
------

Wall times from the stage stamps.

.. list-table::
   :header-rows: 1

   * - Stage (stamp)
     - Wall time
     - Figures of this run
     - ``final-11`` (release 1.0)
   * - Synthesis (``synth.d0ad767355c06825``)
     - 1.5 minutes
     - 90,592 cells, 13,525 flops
     - 90,664 cells, 13,523 flops
   * - Floorplan (``floorplan.1a912fea961bbe4a``)
     - 1 minute
     - frozen core matched, 13,525 scan flops, utilization 56.02%
     - 56.03%
   * - Placement (``place.7cb91fe03163ab70``)
     - 7.5 minutes
     - 90,590 placed cells
     - 90,510
   * - Clock tree and its repair (``cts.edcdac9094268a10``)
     - 7.5 minutes
     - 92,952 cells with the tree, 99,320 after its repair
     - 92,968 and 100,561
   * - Global route and its repair (``grt.a02d420775188792``)
     - 28.5 minutes
     - 102,200 cells; setup +10.8 ps, hold +11.5 ps (estimates)
     - 102,765; 20 minutes
   * - Detailed route (``route.4e861a46d22eb495``)
     - 66.5 minutes (peak 39.3 GB)
     - violations 21,958 and 2,062 after the first two iterations, 0 at the end; 804,059 um
     - 47 minutes
   * - Eco (``eco.a4d79311818fdf1f``)
     - 92.5 minutes
     - 2,907 hold buffers; violations 23,424, 2,232, 1,411, then 7, 7 and 0; after: setup +14.1 ps at WC, hold +17.7 / +2.5 / +11.6 ps at WC / BC / TC
     - 71.5 minutes, 2,950 new cells; setup +35.1 ps
   * - Hold round (``eco_hold.48c5b139e3618d1e``)
     - 45.5 minutes
     - one clock driver to SLVT, one clock buffer, 4 delay cells, slew repair on 3 nets; 20 nets routed again, violations 523, 427, 426, 0; after: setup +13.9 ps at WC, hold +17.7 / +11.2 / +14.0 ps at WC / BC / TC, clock-pin slew 34.3 ps at TC
     - 46 minutes
   * - Final and views
     - 4 minutes each
     - 105,361 placed cells
     - 105,718

Sign-off
--------

``make signoff NUM_CORES=13 SIGNOFF_ARGS=--record`` (slowest checks):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 253 s
   PASS  rtl          6 of 6 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  ir           2 of 2 items passed, 517 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  routing      6 of 6 items passed, 707 s
   PASS  clocks       16 of 16 items passed, 711 s
   PASS  faults       1 of 1 items passed, 86 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zinnia_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks and the views check in the same run:

.. code-block:: text

   xstate_sim: PASS 48 cycles, no unknown control output          (RTL and final netlist)
   scan_shift: PASS 16 chains                                     (0 to 13: 897, 14: 892, 15: 75)
   scan_en_timing: PASS every pin that scan_en reaches is timed for setup and hold   (SS and FF)
   CHECK slvt_share PASS 4.24% of 105361 cells, limit 32%
   CHECK start_utilization PASS 56.02% in 2_floorplan.odb, target 56.0 +- 0.5 points
   CHECK placed_cells PASS 105361 placed cells against the planned 106000 (-0.6%, limit 10%) and the requirements' estimate of about 50000
   views check layout: 7 passed, 0 failed
   views check timing: 12 passed, 0 failed
   views check func: 8 passed, 0 failed
   views check shift: 6 passed, 0 failed
   views check gds: 5 passed, 0 failed
   views check cases: 5 of 5 failed as intended

runs/signoff.csv is the record that this run wrote.

Figures
-------

From sign-off's report of this run unless a script is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-13``
     - ``final-11`` (release 1.0)
   * - Setup, ``func``, at SS / TT / FF
     - +13.9 / +161.1 / +232.0 ps; TNS 0
     - +35.7 / +165.4 / +231.7 ps
   * - Setup, ``shift``, at SS / TT / FF
     - +4.780 / +5.070 / +5.224 ns, from ``scan_en``
     - +5.422 / +5.585 / +5.676 ns, ``scan_en`` held at 1
   * - Hold, both modes, at SS / TT / FF
     - +17.7 / +14.0 / +11.2 ps
     - +15.8 / +21.4 / +11.0 ps
   * - Port registers against the mean arrival, ``func``, SS / TT / FF; clock-pin slew at TT
     - 43.3 / 35.1 / 30.9 ps; 34.0 ps
     - 47.0 / 33.7 / 28.1 ps; 41.7 ps
   * - Slew, worst pin
     - 319.9 ps at FF, limit 320 ps
     - 312.6 ps at FF
   * - Power at TT (workload); static drop VDD / VSS
     - 86.92 mW (internal 40.97, switching 16.77, leakage 1.18, SRAMs 51.95); 1.43% / 1.31%
     - 87.10 mW; 1.46% / 1.34%
   * - Routing
     - 0 violations, 804,892 um of wire, 984,274 vias
     - 0 violations, 810,678 um, 987,216 vias
   * - DRC
     - 0 markers beyond a stock block's, 46,347 stock-rule markers not judged
     - 0, 46,280
   * - Cells
     - 90,592 synthesized, 105,361 placed, SLVT 4.24%
     - 90,664 synthesized, 105,718 placed, SLVT 4.69%
   * - Coverage; mutants
     - 100% of 298 lines and 136 branches; 30 of 30, 19 of 20 control
     - 100% of 294 lines and 130 branches; 30 of 30, 19 of 20

Report scripts on this run's final database and views, after ``make signoff``:

- scripts/clock_insertion.tcl, one corner a session: ``core_clk`` registers 332.9 to 427.1 ps at SS, 212.1 to
  273.7 ps at FF; SRAM clock pins 213.7 to 255.6 ps at SS, 145.6 to 164.9 ps at FF; ``cfg_clk`` 403.3 to 406.3 ps at SS.
- scripts/model_derate.tcl on the views: late 1.07 / 1.07 and early 0.81 / 0.81 at SS / FF; added clock
  uncertainty ``core_clk`` setup 37 / 25 ps and hold 29 / 22 ps, ``cfg_clk`` setup 41 / 23 ps and hold 32 / 17 ps.
- scripts/layout_picture.py on the final DEF: runs/final-13.png.
- The cells of each stage by scripts/design_figures.tcl on the stage databases, in the table above and in the
  specification, section Planned size.
- scripts/unit_cells.sh on the design's RTL: op port 401 cells and 135 flops (385 and 133 on the frozen RTL).

Not run or not checked
----------------------

- ``signoff run --release`` was not run for this layout; it is not a release.
- The frozen check has no start: the layout is a new run of the flow, not an ECO on the database of release 1.0,
  which was not rebuilt here.
- ``make final-report`` (the SRAM clock lead at FF) and scripts/hold_buffers.tcl were not run on this layout, so the
  SRAM clock lead of at least 60 ps is not measured here (70.1 to 86.8 ps in release 1.0, on the same tree settings).
- The test command ran in a fresh clone of ``7f3b6b3`` with every variable but PATH cleared and an empty HOME, beside
  the eco: 10 passed, 0 failed, in 1,647 s.
