Eco with kept clock wires
=========================

The eco of commit ``5a61240`` ran on the detailed route of the third pass (``final-4``, same build folder, 14 threads):
hold repaired to 15 ps at WC, BC and TC, every signal net routed again, and the wires of every clock net that no new
or changed cell is on kept through the route. It reads the SPEF again after the SDC, whose port loads are timed
wrongly until then.

.. list-table::
   :header-rows: 1

   * - Eco figure
     - final-4 (commit ``5463b08``)
     - final-5 (commit ``5a61240``)
   * - Hold margin of the repair
     - 10 ps
     - 15 ps
   * - Endpoints under the margin, on the routed extraction
     - 11 under 0 ps
     - 3,074 under 15 ps
   * - Cells added
     - 179
     - 3,071 (2,731 hold buffers and 15 slew buffers by the repair's count)
   * - Clock nets that kept their wires
     - none
     - 1,862 of 1,862
   * - Router violations by iteration
     - 22,892 to 0 in seven
     - 23,747, 2,200, 1,460, 30, 8, 8, 0
   * - Router time, peak memory
     - 65 minutes, 40.2 GB
     - 93 minutes, 42.4 GB
   * - Wire length
     - 808,903 um
     - 810,816 um
   * - Eco's own timing after the route: setup at WC, hold at WC / BC / TC
     - +23.5 ps, +13.4 / -11.3 / +1.4 ps
     - +18.0 ps, +15.1 / +3.3 / +15.8 ps
   * - Slew misses after the route
     - 0
     - 19 pins

With the clock wires kept, the route took 11.7 ps from the repaired margin at BC, against 21 ps in ``final-4``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (checkout of commit ``683a0ac``, pending file with ``placed_cells`` alone) ran the
hold round, which found nothing to repair, then ``final``, ``views`` and ``signoff run signoff/zinnia_vrf.toml --record``.
The verdict was ``SIGNOFF FAIL``: 26 checks passed, two failed (``electrical`` and ``clocks``) and six did not apply.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +18.0 / +166.8 / +231.9 ps
     - +15.1 / +15.8 / +3.3 ps
   * - shift
     - +5.416 / +5.581 / +5.672 ns
     - +15.1 / +15.8 / +3.3 ps

TNS is 0 at every corner in both modes. The other figures: DRC 0 markers beyond a stock block's in 99 of 494 windows
(46,520 markers in 16 rules that stock blocks break too, not judged), static drop VDD 1.48% (10.4 mV) and VSS 1.35%
(9.4 mV), power 87.16 mW at TT on the workload, routing and LVS clean, 106,000 cells with SLVT at 4.67%, utilization
60.11%.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 19 pins over; worst _136252_/B 0.334 ns (at most 0.32), _136278_/A2 0.3338 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.024 ps (at most 60), u_gather.word[220]$_DFF_P_/CLK; 1 of 13523 pins over

The 19 pins are loads of one net, ``net7860``, which a BUFx10 placed in the placement stage drives to 86 loads within
19 x 6 um. At FF its output slew is 22 ps and its far loads see 306 to 334 ps, after 101 ps of wire delay: the full
route lengthened it, and the slew comes from the resistance of the wire, so a faster flavour of the driver does not
mend it (a trial of the SLVT BUFx10 left the net over the limit). The clock pin is one of 20 on a leaf net of the gated
``u_gather`` result clock, driven by a BUFx12f, whose wire was kept; its neighbours' new wires changed its coupling.

The hold round (flow/eco_hold.tcl) now swaps the driver of each clock net with a pin over 59 ps at TT to its SLVT
flavour, which has the same outline and pins and needs no new wire, and buffers the nets over a Liberty slew limit
with ``repair_design``, routing them incrementally.

Hold round on the eco result
----------------------------

The hold round (``make signoff`` from commit ``ca46a0a``, 14 threads) read the eco result with its extraction at WC,
BC and TC. It found the clock pin at 60.024 ps at TC, swapped its leaf driver
(``clkbuf_leaf_14_u_gather.result_clk``, BUFx12f) to the SLVT flavour, and read 58.492 ps and unchanged setup and hold
after it. ``repair_design`` then found 2 nets over a slew limit and inserted 1 buffer, and the round destroyed the
wires of 2 nets, no clock net among them. Its incremental route reported 442 violations after its first pass and as
many halfway through its second, in wires that it had not touched, as on ``final-4`` (700, unchanged by a second pass).
That run was stopped. The round now routes one pass and fails only on a violation that touches a net it routed
(flow/route_violations.tcl); the others are left to sign-off's DRC and routing checks.
