Top level from clock tree to GDS
================================

The top was taken from its placed database through scan stitching of its own registers, clock trees, routing, ECO, fill, the GDS merge with the partition's GDS and the hand-off views.

Causes and fixes
----------------

- **Crosstalk buffering.** The router's repair buffered against crosstalk, which no limit asks for, and added over 12,000 buffers at global route. It is turned off at the top.
- **Overflow at the partitions' ends.** Hold buffers on the `obs` inputs were placed in the spine, outside the rows west of the partitions, because those rows admit only their own group. Repair buffers now join that group, and global route has no overflow (12 edges over the adjusted capacity, each with free tracks).
- **Hold buffers.** Clock routes added about 80 ps at global route, and hold repaired at the clock tree stage was over-applied. Hold is now repaired only at global route, with the delay cells allowed, followed by a slew repair.
- **Partition clock pins.** The tree drives each partition's clock pin about 280 ps (slow) and 165 ps (fast) ahead of the top's registers, which matches the insertion delay of the partition's view (242 to 324 ps slow, 140 to 181 ps fast).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS (ps)
     - Hold (ps)
     - Area, utilization
   * - Global placement, ideal clocks
     - -221.5 / -11,446
     - +30.3
     - 
   * - Detailed placement, ideal clocks
     - -98.1 / -540
     - +22.5
     - 
   * - Clock trees
     - -49.8 / -1,398
     - -58.0 (not yet repaired)
     - 68,198 um2, 77%
   * - Global route
     - -33.5 / -93
     - +10.0
     - 68,583 um2, 77%
   * - Detailed route
     - +0.5 / 0
     - +0.6
     - 68,583 um2, 77%

The areas count the partitions and memories. Clock skew from the tree builder is 34 ps on clk_core (229 buffers) and 2 ps on hclk (14 buffers). An `--only slack,electrical` run on this layout passed slack (setup +2.8 ps, hold +6.5 ps) and failed electrical on 14 pins of the `scan_en` tree (worst 0.353 ns against 0.32 ns at the slow corner).

The first whole sign-off of the top ran on an earlier layout whose netlist was synthesized before the last RTL changes of the top, so its gate-level, power and RTL-match failures were stale, and it was stopped in its DRC. The README's figures come from the later run that it names.
