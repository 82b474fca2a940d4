Trial synthesis and the lane count
==================================

The partition was synthesized at the slow corner with each legal lane count, with the full RTL and every memory, before any layout. The counts are standard cells without the memories.

.. list-table::
   :header-rows: 1

   * - `LANES`
     - Cells
     - Registers
     - Estimated slack at 888.9 ps
     - Cycles per observation
   * - 4
     - 29,898
     - 4,865
     - +3 ps
     - 9
   * - 6
     - 35,559
     - 5,880
     - +1 ps
     - 6
   * - 9
     - 37,972
     - 6,629
     - 0 ps
     - 4

The plan's estimate is 25,000 cells a partition and about 116,000 in all. `LANES` = 4 comes nearest, but it takes 9 cycles per observation, and the specification's goal on the workload's observation interval is 6.0 cycles at most. `LANES` = 6 is therefore kept, as planned, and the design is off its cell estimate. The flow's synthesis of the same RTL gives 34,698 partition cells (5,881 registers) and 38,817 top cells, so 4 x 34,698 + 38,817 = 177,609 in all, 53% above the plan's estimate. Both levels stay within 1.5 times the specification's planned sizes (50,000 and 32,000 cells), which the sign-off's size check allows. Nothing was added to or cut from the function to move the count.

Most of the partition's cells are registers and multipliers: the 330-bit input holding register and two 288-bit window buffers, six lanes of four 10 x 8 multipliers each with four pipeline stages, the error unit's two 10 x 21 multiplies, and the Stokes accumulator's three 21 x 22 products. At the top, the collector's per-subcarrier store (16 reports of 128 bits) and the rotation tracker's eight pipelined stages of exact arithmetic take 17,800 and 19,100 cells in a hierarchical run.

Not run: a layout at `LANES` 4 or 9. The floorplan script was run at `LANES` = 9 through synthesis and floorplan only (38,598 cells), where it opens a second row of accumulator memories (seven, then two).
