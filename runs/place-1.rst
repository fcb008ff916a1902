Placement, first run
====================

The first placement used the derived outline of 246.672 x 179.280 um (1.38:1, the height rounded up) and
routability-driven global placement.

.. code-block:: text

   placed cells        90823 (13522 flops, 14807 buffers and inverters, 5.4% SLVT), 5217 taps
   utilization         56.15% of 247.1 x 179.3 um
   setup WC core_clk  worst     -3.7 ps  total      -59.2 ps  failing endpoints 20
   hold  BC core_clk  worst     -8.7 ps  total     -329.0 ps  failing endpoints 282

Every failing setup endpoint starts at ``scan_en``, which the flow constraints leave free so that hold is repaired on
the shift paths as well. With ``scan_en`` at 0, core_clk had +68.9 ps and cfg_clk +427.8 ps.
Global placement took 936 s.

The aspect ratio was brought to 1.41:1 by rounding the height to the nearest row pair instead of up, and
routability-driven global placement was compared on the same floorplan (see place-2).
