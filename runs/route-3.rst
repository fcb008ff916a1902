Global route of the tree and grid changes
=========================================

The flow of commit ``bd80740`` was run from synthesis to global route in a build folder of its own, on 4 threads: the
tree stage of ``tree-1`` (SRAM clock lead trim, HB delay cells for hold repair), M5 straps every 7.2 um, and hold
repaired to 12 ps after global route. It ran beside the eco and sign-off of ``final-3``, and was held back while the
eco's detailed route needed the memory. It was not routed further, and the port-register buffers in it are still those
that break the clock slew limit in ``final-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-3
     - route-3
   * - Cells after the tree
     - 103,126
     - 99,184
   * - Hold buffers of the tree
     - 10,241
     - 6,297
   * - Cells after global route and its repair
     - 105,042
     - 102,917
   * - Global route overflow, M2 / M3 / M4 usage
     - 0, 44.2% / 39.5% / 40.6%
     - 0, 43.5% / 38.9% / 40.0%
   * - Setup / hold after global route
     - +10.4 ps / +3.0 ps
     - +7.9 ps / +12.0 ps

Global route and its repair added 3,733 cells with the wider hold margin, against 1,916 in ``final-3``, so the count
after global route fell by only 2,125. The repair after global route took 40 minutes on a loaded machine. Whether the
margin spares the eco its hold buffers, and so its full route, shows only after a detailed route.
