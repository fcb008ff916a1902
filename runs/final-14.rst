Run final-14: the layout of ECO 2
=================================

The design's RTL is the frozen RTL of commit ``fa77da1`` with eco/01_wait_unreleased_fill.patch and
eco/02_restart_voids_releases.patch, which make applies to a copy (build/rtl). The flow is that of release 1.0 and of
run ``final-13``, with the one change below to the floorplan's outline check.
``make final views NUM_CORES=13`` ran in a fresh clone with an empty build folder outside the checkout. The first start,
on commit ``c994e39`` at 02:45 UTC, synthesized the RTL and stopped in the floorplan at 02:47:

.. code-block:: text

   [ERROR FLW-0902] core of 249.264 x 177.120 um at 56% differs from the frozen core of 249.696 x 177.120 um

The netlist of ECO 2 derives a core one width step (0.432 um) narrower than the frozen one. The outline must not move
with an ECO, so the check now stops only when the netlist fills the frozen core to more than half a point from 56%;
it filled it to 55.91%. The second start, on commit ``8f6c13f``, kept the synthesis stamp and ran from 02:48 to 07:05
UTC (exit 0).

Cause and fix
-------------

A ``RESTART`` sets both released bits and clears the op port's spent bits, while a ``DESPREAD`` with ``release``
accepted before it can still be on its way to its read, in the op port, in R1 and R2, or held there by a stall.
Its read then set the released bit of whatever fill its half held, which after the ``RESTART`` is the first fill that
the writer puts there, so the writer could overwrite that fill while the DSP core still read it. The sample writer
now counts the releases that the op port has accepted and whose reads lie ahead (at most four), a ``RESTART`` marks
every one of them void, including one accepted at the edge at which it acts, and a void release reaches its read first,
because reads come in op order, and sets no bit.
Test ``restart_release`` joins the last bench run:

.. code-block:: text

   ECO 1 alone:  ERROR core cycle 5606: releases held by a full FIFO, taken before a RESTART and read during fill C: STATUS 0000400c, expected 00004008
   both patches: 12 of 12 runs pass; faults: restart_release_counted and wait_on_released_fill caught by bench:run/test=wait_refill,wait_release,restart_release

First sign-off and the hold round again
---------------------------------------

``make signoff NUM_CORES=11 SIGNOFF_ARGS="--record -j 11"`` on that build (clone at commit ``d73f930``, which changes
no stage input) failed one check:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 924 s
           fail rules/Lef58EolKeepOut/M3: 1 in .../routing/violations.txt: VSS and clknet_0_u_map_regs.g_map[1].g_pointer[5].pointer_clk at 38.415 63.204 um
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and clknet_0_u_map_regs.g_map[1].g_pointer[5].pointer_clk at 38.422 63.204 um
   SIGNOFF FAIL zinnia_vrf (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, as did the own checks and the views check. The markers come from the hold round, whose
route released the two nets of its one delay cell and went from 395 violations to 395, 395, 4, 3 and 3 in passes 0
to 5, the last allowed:

.. code-block:: text

   eco_hold: 3 routing violations left (2 Metal Spacing, 1 Lef58EolKeepOut), 0 of them on the 2 nets routed again

The round fails only on markers that touch a net it routed, so it passed these on. The eco's own route had ended with
0 violations. The hold round now allows up to 20 passes (commit ``bd3505e``); the router stops once no violation is
left. The build folder was copied, and ``make final views NUM_CORES=13`` in a clone of ``bd3505e`` ran the hold
round, the final stage and the views again on the unchanged eco result, from 07:27 to 08:16 UTC (exit 0). Its route went from 395 violations to 395, 395, 4, 3, 3 and 0 in passes 0 to 6.

Stages
------

Wall times from the stage stamps. Bench builds, mutants and a hierarchical synthesis on 2 cores ran
beside synthesis and placement, and the CI rehearsal (2 threads) beside the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage (stamp)
     - Wall time
     - Figures of this run
     - ``final-13``
   * - Synthesis (``synth.c8f76b4e55e406c4``)
     - 1.5 minutes
     - 90,162 cells, 13,531 flops
     - 90,592 cells, 13,525 flops
   * - Floorplan (``floorplan.c3782ff9c40da87f``)
     - 1.5 minutes
     - derived core 249.264 x 177.120 um, frozen core kept, 13,531 scan flops, utilization 55.93%
     - 56.02%
   * - Placement (``place.8e2a45d9cb90ea42``)
     - 8 minutes
     - 90,072 placed cells
     - 90,590
   * - Clock tree and its repair (``cts.1a38a1d2f0ac986a``)
     - 6.5 minutes
     - 92,406 cells with the tree, 99,084 after its repair
     - 92,952 and 99,320
   * - Global route and its repair (``grt.555465890c40f4c5``)
     - 27 minutes
     - 101,767 cells; setup +13.7 ps, hold +11.8 ps (estimates)
     - 102,200; setup +10.8 ps, hold +11.5 ps
   * - Detailed route (``route.3e49ce04f4bd48c1``)
     - 64.5 minutes (peak 40.0 GB)
     - violations 12,034, 1,385, 662, 10, 1, 1 and 0 at the ends of the iterations; 801,652 um
     - 66.5 minutes
   * - Eco (``eco.4ae8481a26f55768``)
     - 90.5 minutes
     - 3,475 new cells, 287 of them delay cells; violations 22,660, 2,088, 1,422, 27, 2, 2 and 0; after: setup +23.7 ps at WC, hold +12.4 / +8.4 / +18.1 ps at WC / BC / TC
     - 92.5 minutes; setup +14.1 ps
   * - Hold round, first (``eco_hold.bf5443295d1028f0``, 5 passes)
     - 50 minutes
     - one delay cell, 2 nets routed again; 3 violations left on a clock net (above)
     - 45.5 minutes
   * - Hold round, 20 passes (``eco_hold.3910a5d0b0f4fb72``)
     - 41 minutes
     - the same delay cell and nets; violations 0 after pass 6; after: setup +23.7 ps at WC, hold +12.5 / +10.1 / +18.0 ps at WC / BC / TC, clock-pin slew 38.0 ps at TC
     -
   * - Final and views
     - 3.5 and 4 minutes
     - 105,243 placed cells
     - 105,361

Sign-off
--------

``make signoff NUM_CORES=11 SIGNOFF_ARGS="--record -j 11"`` in the clone of ``bd3505e`` on the build of the second
hold round, from 08:16 to 08:41 UTC (exit 0); every stage kept its stamp. The slowest checks:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 554 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  drc          3 of 3 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  faults       2 of 2 items passed, 86 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zinnia_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks and the views check in the same run:

.. code-block:: text

   xstate_sim: PASS 48 cycles, no unknown control output          (RTL and final netlist)
   scan_shift: PASS 16 chains                                     (0 to 13: 898, 14: 884, 15: 75)
   scan_en_timing: PASS every pin that scan_en reaches is timed for setup and hold   (SS and FF)
   CHECK slvt_share PASS 3.17% of 105243 cells, limit 32%
   CHECK start_utilization PASS 55.93% in 2_floorplan.odb, target 56.0 +- 0.5 points
   CHECK placed_cells PASS 105243 placed cells against the planned 106000 (-0.7%, limit 10%) and the requirements' estimate of about 50000
   views check layout: 7 passed, 0 failed
   views check timing: 12 passed, 0 failed
   views check func: 8 passed, 0 failed
   views check shift: 6 passed, 0 failed
   views check gds: 5 passed, 0 failed
   views check cases: 5 of 5 failed as intended

runs/signoff.csv is the record that this run wrote.

Figures
-------

From sign-off's report of the signed-off run unless a script is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-14``
     - ``final-13``
   * - Setup, ``func``, at SS / TT / FF
     - +24.1 / +166.7 / +238.6 ps; TNS 0
     - +13.9 / +161.1 / +232.0 ps
   * - Setup, ``shift``, at SS / TT / FF
     - +4.796 / +5.084 / +5.225 ns, from ``scan_en``
     - +4.780 / +5.070 / +5.224 ns
   * - Hold, both modes, at SS / TT / FF
     - +12.5 / +18.0 / +10.1 ps
     - +17.7 / +14.0 / +11.2 ps
   * - Port registers against the mean arrival, ``func``, SS / TT / FF; clock-pin slew at TT
     - 46.7 / 34.1 / 26.4 ps; 38.0 ps
     - 43.3 / 35.1 / 30.9 ps; 34.0 ps
   * - Slew, worst pin
     - 304.2 ps at FF, limit 320 ps
     - 319.9 ps at FF
   * - Power at TT (workload); static drop VDD / VSS
     - 87.03 mW (internal 41.00, switching 16.86, leakage 1.17, SRAMs 51.99); 1.37% / 1.27%
     - 86.92 mW; 1.43% / 1.31%
   * - Routing
     - 0 violations, 805,911 um of wire, 987,603 vias
     - 0 violations, 804,892 um, 984,274 vias
   * - DRC
     - 0 markers beyond a stock block's, 45,702 stock-rule markers not judged
     - 0, 46,347
   * - Cells
     - 90,162 synthesized, 105,243 placed, SLVT 3.17%
     - 90,592 synthesized, 105,361 placed, SLVT 4.24%
   * - Coverage; mutants; planted faults
     - 100% of 303 lines and 138 branches; 30 of 30, 19 of 20 control; 2 of 2
     - 100% of 298 lines and 136 branches; 30 of 30, 19 of 20; 1 of 1

Report scripts on the signed-off database and views, beside and after ``make signoff``:

- SRAM clock lead at BC (FF): the ``func`` report of flow/report_stage.tcl with BC alone (``REPORT_MODE=func
  REPORT_CORNERS=BC``, 4 threads, 33 minutes beside sign-off), over the earliest register that launches a hold path
  into each bank:

  .. code-block:: text

     t0e 66.5  t0o 66.7  t1e 80.8  t1o 79.9  t2e 83.9  t2o 68.1  t3e 68.1  t3o 67.5 ps   (at least 60)

- scripts/clock_insertion.tcl, one corner a session: ``core_clk`` registers 332.1 to 430.9 ps at SS, 207.6 to
  266.8 ps at FF; SRAM clock pins 187.5 to 245.7 ps at SS, 132.9 to 161.7 ps at FF; ``cfg_clk`` 405.1 to 407.0 ps at SS.
- scripts/model_derate.tcl on the views: late 1.07 / 1.07 and early 0.76 / 0.75 at SS / FF; added clock
  uncertainty ``core_clk`` setup 35 / 23 ps and hold 36 / 29 ps, ``cfg_clk`` setup 42 / 23 ps and hold 34 / 19 ps.
- scripts/scan_en_timing.tcl (in ``make checks``): hold from ``scan_en`` +27.5 ps at SS and +32.3 ps at FF, at
  ``u_cfg.axil_rdata[0]``; every one of the 13,726 pins that it reaches is timed.
- The bench's latency lines on the final netlist (48 gate-level logs): 1,155 words without a stall, every one at 9
  cycles from issue to ``sym_tvalid``, and 450 to 488 for each engine at 9 cycles less the words of its own dump ahead.
- scripts/layout_picture.py on the final DEF: runs/final-14.png.
- scripts/design_figures.tcl on the stage databases: the cells in the table above and in the specification, section
  Planned size. scripts/unit_cells.sh on the design's RTL: sample writer 1,627 cells and 559 flops, op port 402 and 135.

Not run or not checked
----------------------

- ``signoff run --release`` was not run; this layout is not a release, and no tag was set.
- The frozen check has no start: the layout is a new run of the flow.
- ``make final-report`` as a whole (WC and BC together, ``shift`` and TT) and scripts/hold_buffers.tcl were not run on
  this layout; the SRAM clock lead comes from the BC part alone.
- The hold round still passes on routing markers that touch no net it routed; only sign-off caught the first round's.
- The test command ran in a fresh clone of ``aea9a35`` with every variable but PATH and ``NUM_CORES=2`` cleared and an
  empty HOME, beside the detailed route: 10 passed, 0 failed, in 1,687 s.
