Hold round on the eco result, signed off
========================================

The hold round of flow/eco_hold.tcl (commit ``53799ae``, 14 threads) ran on the eco result of ``final-5`` in the same
build folder, followed by ``final``, ``views``, ``signoff run signoff/zinnia_vrf.toml --record``, the own checks and the
views check, all by ``make signoff SIGNOFF_ARGS=--record``. The pending file held the own ``placed_cells`` row alone.

The round read the eco result with its extraction at WC, BC and TC, swapped the driver of the one clock net with a pin
over 59 ps at TT to its SLVT flavour, loaded the parasitics again, and buffered the data net over the slew limit:

.. code-block:: text

   eco_hold: before setup 18.0 ps, hold 3.3 ps, 0 hold endpoints failing, 19 slew violations
   eco_hold: worst clock-pin slew at TC 60.024 ps, 1 clock nets over 59.0 ps
   eco_hold: clkbuf_leaf_14_u_gather.result_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   eco_hold: worst clock-pin slew at TC 58.492 ps after 1 flavour swaps
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   eco_hold: 1 new or changed cells, 2 nets to route again, 0 of them clock nets
   eco_hold: 432 routing violations left (432 Metal Spacing), 0 of them on the 2 nets routed again
   eco_hold: after setup 18.1 ps, hold 3.3 ps, 0 hold endpoints failing, 0 slew violations

``-droute_end_iter 1`` ran two router iterations (442, then 432 violations). Of the 432, 401 name a clock net, mostly
the gated clocks of the map registers and the op port, and the rest name VDD or VSS and the nets of the port-register
clock buffers: 85 on M1, 345 on M2 and 2 on M3, none on the two nets that the round routed. These clock wires are those
of the eco result, which the eco's own route had finished with no violation and which sign-off's routing and DRC
checks pass below.

A later reading of the router's report and of the final database explains them as the clock tree's non-default
rule. 418 clock nets carry the tree's rule (``CTS_NDR_*``), which doubles the spacing on M1 to M3 to 36 nm, and each of
the 432 markers names one of them. Each marker box measures 18 to 34 nm across in one direction, at least the 18 nm
default spacing of those layers that the DRC deck holds, and under the rule's 36 nm. Why the eco's own route, with the
same clock wires, ended with no such marker was not found.

Sign-off
--------

``SIGNOFF PASS``: 28 checks passed and six did not apply (``rebuilt``, ``frozen``, ``antenna``, ``levels``,
``faults``, ``record``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +18.1 / +167.1 / +231.9 ps
     - +15.1 / +15.8 / +3.3 ps
   * - shift
     - +5.416 / +5.581 / +5.672 ns
     - +15.1 / +15.8 / +3.3 ps

TNS is 0 at every corner in both modes. The worst setup path at SS runs from the gather write-back register of tile 3
into ``wd_in`` of an SRAM of tile 1; the worst hold path at FF runs from ``u_symbol_out.sym_tdata[109]`` into the scan
input of a lane accumulator of tile 3.

.. list-table::
   :header-rows: 1

   * - Check
     - final-5
     - final-6
   * - electrical: slew at FF
     - 19 pins over 320 ps, worst 334.0 ps
     - 0 over, worst 295.1 ps
   * - clocks: clock-pin slew at TT
     - 60.024 ps at 1 of 13,523 pins
     - 58.492 ps, 0 over
   * - clocks: port registers from the mean (SS / TT / FF)
     - 45.5 / 34.7 / 29.6 ps
     - 45.5 / 34.7 / 29.6 ps
   * - ir: static drop VDD / VSS
     - 1.48% / 1.35%
     - 1.48% (10.4 mV) / 1.35% (9.4 mV)
   * - power at TT, workload
     - 87.16 mW
     - 87.16 mW
   * - drc
     - 0 markers beyond a stock block's
     - 0 markers beyond a stock block's in 99 of 494 windows; 46,520 in 16 rules that stock blocks break too, not judged
   * - routing, lvs
     - clean
     - 0 violations, opens and shorts in 107,673 signal nets; 810,819 um of wire; 0 wires missing from the GDS
   * - Cells, SLVT share
     - 106,000, 4.67%
     - 106,001

The stage report of flow/report_stage.tcl at FF alone, in ``func``, on the final layout and its extraction, gives
the routed SRAM clock lead over the registers that launch hold paths into each bank, against the specification's
60 ps:

.. code-block:: text

   hold  BC core_clk  worst      3.3 ps  total        0.0 ps  failing endpoints 0
   port registers core_clk BC   957 registers, farthest  -29.6 ps from the mean
   SRAM clock lead g_tile\[0\].u_tile.u_bank_even.u_sram.u_macro  BC   90.1 ps
   SRAM clock lead g_tile\[0\].u_tile.u_bank_odd.u_sram.u_macro  BC   90.2 ps
   SRAM clock lead g_tile\[1\].u_tile.u_bank_even.u_sram.u_macro  BC   79.7 ps
   SRAM clock lead g_tile\[1\].u_tile.u_bank_odd.u_sram.u_macro  BC   77.6 ps
   SRAM clock lead g_tile\[2\].u_tile.u_bank_even.u_sram.u_macro  BC   70.8 ps
   SRAM clock lead g_tile\[2\].u_tile.u_bank_odd.u_sram.u_macro  BC   70.1 ps
   SRAM clock lead g_tile\[3\].u_tile.u_bank_even.u_sram.u_macro  BC   81.0 ps
   SRAM clock lead g_tile\[3\].u_tile.u_bank_odd.u_sram.u_macro  BC   78.8 ps

The picture runs/final-6.png (scripts/layout_picture.py on the DEF of the final layout, layers M4, M6 and M7) shows
this layout.
