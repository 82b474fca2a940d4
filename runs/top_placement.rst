Top level through placement
===========================

The top was placed with the four partitions as hard macros, read from the partition's abstract views of its placed database.

Floorplan
---------

The die is 145.206 x 633.960 um. The partitions stand in a column at the west edge (u_part0 and u_part2 R0, u_part1 and u_part3 MX), with channels of 10.80, 9.72 and 10.80 um. MX copies sit on the rows and M4 tracks so that their pins meet the top's tracks, which is why the channels alternate. A 5.4 um column of rows west of the partitions holds the `obs<p>_ready` gates, and the 35 um spine to the east holds the top logic, with each partition's boundary registers and collector partial sums in a 10 um strip beside it. The history memories stand on the east edge, R0, pins facing west.

First run: scan_en
------------------

.. code-block:: text

   -518.3  clk_core clk_core  scan_en (hclk input delay) -> u_part0/scan_en
    -62    clk_core clk_core  scan_en -> u_part3/scan_en
    -27    clk_core clk_core  u_tracker.product_low[1][15] -> u_tracker.b1_im[18]

The functional SDC gave `scan_en` an hclk input delay as well as a clk_core one, so the hclk-to-clk_core crossing bound of 888.9 ps applied at every partition pin. On clk_core alone, the partition's own scan enable network (443.6 ps of setup at its pin before a buffer tree) and the top's distribution did not fit a 30% share of the period either. `scan_en` only changes with the clocks stopped, and the design has no at-speed capture mode, so the functional SDC now holds it at 0 by case analysis and shift mode times it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ps)
     - TNS func (ps)
     - Failing endpoints
     - WNS shift (ps)
   * - scan_en timed in func
     - -518.3
     - -2014.6
     - 20
     - +6178.5
   * - scan_en held at 0 in func
     - +28.1
     - 0
     - 0
     - +6108.2

The worst path left is in the rotation tracker's renormalization (`u_tracker.newton` to `u_tracker.scaled_top`, +28.1 ps). At global placement, before repair, the tracker's multipliers spread along the narrow spine missed by 508 ps. An earlier try with a placement region for the tracker made this worse (-2.1 ns), because the region kept other cells out and pushed the tracker's own logic away, so no region is used.

The flow's own drop estimate at this stage reads 1.21% on VDD and 0.77% on VSS with the partitions' power missing from their views, and 1.49% and 1.19% with 35 mW per partition added. The sign-off's drop check has not been run on the top.

Not checked here: clock trees, routing, the fast corner, scan of the top's own registers, and the top's equivalence.
