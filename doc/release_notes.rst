Zinnia-VRF release notes
========================

Release 1.0
-----------

.. list-table::
   :header-rows: 0

   * - Release
     - 1.0, git tag ``v1.0``
   * - Release commit
     - the commit tagged ``v1.0``; its stage inputs are those of commit ``15494a2``, and it adds documents only
   * - Release run
     - ``final-11``: one ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone of ``15494a2``, 3 h 49 min, exit 0 (its run record)
   * - Sign-off
     - ``SIGNOFF PASS``, 28 passed, six not applicable (signoff 1.6d); ``signoff run signoff/zinnia_vrf.toml --release`` 29 passed; own checks and ``make views-check`` passed; signoff/pending empty
   * - RTL
     - frozen at commit ``fa77da1``

Contents
~~~~~~~~

- The RTL of ``zinnia_vrf`` (rtl/), its Python reference model (model/) and the self-checking testbench (tb/).
- The constraints of the modes ``func`` and ``shift`` (constraints/) and the flow from synthesis through GDS (flow/,
  Makefile), which builds the flat hard macro from committed files with ``make``.
- The hand-off views that ``make views`` writes to ``build/views/``: GDS, abstract LEF, netlist, SPEF, the SDC of each
  mode, and timing models at SS and FF, each written in a session with one corner loaded.
- The specification, the interface, the design review and the integration notes (doc/).

Figures
~~~~~~~

From sign-off's report of run ``final-11`` unless a script is named. Run ``final-10`` (commit ``b47ccb5``) gave the
same figures before the eco's and the views' shared procedures.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Release 1.0
   * - Setup, ``func``, SS / TT / FF
     - 1.0 ns ``core_clk``, 2.0 ns ``cfg_clk``, 30 ps uncertainty, 5% OCV
     - +35.7 / +165.4 / +231.7 ps, TNS 0
   * - Setup, ``shift``, SS / TT / FF
     - 10 ns in shift
     - +5.422 / +5.585 / +5.676 ns
   * - Hold, both modes, SS / TT / FF
     - 10 ps uncertainty
     - +15.8 / +21.4 / +11.0 ps
   * - Slew, capacitance, clock-pin slew at TT
     - Liberty limits; 60 ps at clock pins
     - 0 pins over, worst 312.6 ps at FF; clock pins 41.7 ps
   * - Port registers against the mean arrival, SS / TT / FF
     - within 50 ps
     - 47.0 / 33.7 / 28.1 ps
   * - SRAM clock lead at FF (``make final-report``)
     - at least 60 ps
     - 70.1 to 86.8 ps over the eight banks
   * - Static IR drop, VDD / VSS; power at TT
     - at most 3% a rail
     - 1.46% / 1.34%; 87.10 mW
   * - Outline
     - die at most 46,089 um2
     - die 254.016 x 181.440 um, core 249.696 x 177.120 um, utilization 56.03% at the start
   * - Cells
     - planned 106,000 placed, within 10%
     - 90,664 synthesized, 105,718 placed, 12,723 of them hold buffers; SLVT 4.69%
   * - Routing, LVS, DRC
     - clean
     - 107,390 signal nets, 810,678 um, no violation, open or short; 0 DRC markers beyond a stock block's
   * - Function
     - 64 chip correlations per cycle; 90% coverage; mutants 85% / 70%
     - 64; 100% of lines and branches; 30 of 30 and 19 of 20
   * - Hand-off views
     - read by another tool
     - ``make views-check`` 38 of 38, its five bad cases fail

Known limitations
~~~~~~~~~~~~~~~~~

- Size. The block requirements estimate about 50,000 placed cells; the layout has 105,718. The eight lanes that 64
  chip correlations per cycle need synthesize to 90,664 cells, and the clock tree and the repairs add about 15,000
  (the specification, section Planned size). No other lane count was synthesized. The locked planned size of sign-off
  (100,000 cells) is not the specification's 106,000 placed cells; sign-off's size check holds the synthesized cells
  to 1.5 times the locked figure and passes.
- SRAM timing. The ``fakeram7_64x256`` Liberty has typical timing only, derated by 10% at every corner. Every figure
  through an SRAM, among them the SRAM clock lead and the paths from read data, is an estimate.
- Mutants. One control mutant survives: the op port's ``head_valid`` without its reset. The register drains by the
  second edge of any reset of its region, and the interface's minimum reset width is four cycles, so no legal test has
  told it apart.
- Incremental routing. The eco routes every signal net again (about 50 minutes and 42 GB at 14 threads), because an
  incremental route meets DRT-1231, a pin without an access point, at pins of cells that the eco did not touch. The
  cause is not known. The hold round routes incrementally and, on DRT-1231, releases the wires around the pin and
  routes again. A metal-only change after this release would take the same path.
- Hold buffers. 12,723 hold buffers, 7,752 of them on shift paths only; 7,530 of the 9,043 scan links with hold
  buffers join flops on different clock leaves. Ordering the chains by clock leaf would remove most of them.
- Not in sign-off: crosstalk on timing; and sign-off's DRC, which finds no marker beyond a stock block's, does not
  judge the 46,280 markers of the stock rules.
- Timing models carry no derate: the top applies the derates and clock uncertainty of the integration notes, section
  Derates.
