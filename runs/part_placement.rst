Partition through placement
===========================

The first run of the partition flow on the full RTL reached detailed placement with 8 scan chains stitched, at the real clock.

Floorplan
---------

The core is 98.280 x 147.420 um (546 rows, height over width 1.50), from the synthesized cell area (4,860 um2) and the memories (2,961 um2) at 54.0% starting utilization. The six accumulator register files stand in a row along the south edge, R0, with a 5 um pin channel west of each, and the master tap memory is in the north-east corner, R0, with its pins facing west toward the updater. The grid has M5 straps of 0.12 um at 10.8 um and M6 straps of 0.288 um at 6.48 um, derived in the flow's README from an estimated 50 mW and the 0.8% budget (4.5 mV estimated, 0.64%).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold (ps)
     - Utilization
   * - Global placement
     - -3.4
     - -3.4
     - +6445.7
     - +8.6
     - 54.0%
   * - Detailed placement, chains stitched
     - +22.0
     - 0
     - +6438.7
     - +7.9
     - 59.1%

The worst paths at detailed placement run from the tap memory's read data into the updater's first stage (19 cells, +22 ps), from the register files' read data into the lanes' adders (19 to 21 cells, +25 ps), and into the Stokes products (22 to 24 cells). These are the paths the pipeline was planned around, and they meet with ideal clocks. The SLVT share is 22.5% after synthesis and 18.1% after detailed placement, against the limit of 32%.

The placed netlist was proved equal to the RTL, with `scan_en` held at 0 and the scan outputs taken off both sides. The first proof found a real fault in the stitching (a reused port net) that was fixed before this run. The early sign-off check of the partition (lock, taps, constraints, exceptions, port budgets) passed on the placed DEF.

Not checked here: clock tree, routing, hold at the fast corner, and the effect of the clock tree on the port budgets.
