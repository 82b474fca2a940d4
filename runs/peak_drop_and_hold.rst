Drop at the peak and hold repair
================================

These runs moved sign-off's power and drop from the average of the whole workload run to its sustained window, counted the memories at the specification's estimates, closed the partition's drop there, and cut the hold buffers of both levels at their causes. Each layout was built by `make part-gds` or `make synthesis-top top` at 8 threads and judged by `signoff run --only power,ir,slack` (and `clocks`, `electrical` at the top) in its own folder.

Power over the peak window
--------------------------

With `[power]` `from_ns` and `to_ns` set to the workload's `sustain_start_ns` and `sustain_end_ns` (390 to 3,490 ns), the partition of the first full pass (commit 905c732) drew 64.0 mW instead of 34.3 mW, and its drop doubled:

.. code-block:: text

   PASS  power        3 of 3 items passed, 379 s
           note: activity is counted from 390.1 to 3490.1 ns of the run's 10720.2
   FAIL  ir           0 of 2 items passed, 469 s
           fail drop/VDD: 1.6617 % (at most 0.8), 11.6 mV at g_lane[1].u_lane.u_acc_ram.u_macro_3566 (20.061, 30.51)
           fail drop/VSS: 1.3983 % (at most 0.8), 9.79 mV at memory_clock_buffer_1 (19.98, 30.24)

Of the 64.0 mW, 47.7 mW was in the memories: each register file drew 6.24 mW, the placeholder view's own tables (5.24 mW) plus the estimate of 1 mW that the limits add. The specification fixes the memories' power for the drop at its estimates, so sign-off now reads copies of the views without their power tables (`make macro-views`). The same layout then drew 26.5 mW, which holds the memories' 9 mW of estimates and what the copies of their views still give, their leakage and the switching of the nets they drive.

Drop of the partition
---------------------

The drop at the pins, in 10 x 15 um bins, showed one hot band: the rows from the accumulator memories' top edge (29.1 um) to the next M6 strap (35.5 um) dropped 7 to 10.4 mV, against 4.2 mV at most anywhere else. The M6 strap below those rows lies over the memories, where the core's M5 straps stop at the memories' halo, so the rows hung from the strap above alone. The band also holds the six memory clock buffers (BUFx12f, 35 uW each at the peak), which stood up to 5.6 um from the nearest M5 strap on the thin M1 and M2 rails.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - VDD
     - VSS
     - Worst place
   * - ec1a589
     - none (hold changes only)
     - 1.48%
     - 1.20%
     - first row above the memories
   * - b237e27
     - M6 pair 0.6 um above the memories' halo
     - 1.03%
     - 1.22%
     - the VSS strap touched the halo and was left out
   * - e87b212
     - pair at 0.8 um, memory clock buffers on the core's M5 straps
     - 0.77%
     - 0.77%
     - clock buffers in the lanes' logic (20.5, 81.8) and (31.5, 38.9)

The limit is 0.8%. The margin is small: the worst points are now clock tree buffers in the middle of the core, where the grid is the regular one.

The top, rebuilt on the partition of commit e87b212 with the RTL of the first full pass, dropped 0.97% on VDD at the peak (limit 1.6%), so both levels add to 1.74%, or 2.2% at 1.25 times the peak (limit 3%).

Hold repair
-----------

The hold buffers of the routed netlists were classed by the endpoint that each chain of buffers feeds and the start point behind it.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, first full pass
     - Partition, commit e87b212
     - Top, first full pass
     - Top on that partition
   * - Input port to register (`hold`, `jones`, `r2_*`, other configuration registers)
     - 2,355
     - 2,370
     - 1,066 (collector inputs from the partitions)
     - 268
   * - Register to scan input
     - 1,441
     - 222
     - 1,155
     - 78
   * - Register to logic, and the rest
     - 814
     - 361
     - 1,311 (589 in front of output ports)
     - 232
   * - All
     - 4,610
     - 2,953
     - 3,532
     - 578

Three causes were found and fixed.

1. The chains were stitched by location after global placement, before the tree. Half the partition's scan links (2,981) and 2,461 of the top's joined flops on different clock leaves, and each such link saw the skew between the leaves. The clock tree stages now restitch every chain leaf by leaf, keeping its flops, its ports and the order in which its leaves come, and never ending a top chain on a synchronizer's first stage. The links between leaves fell to 314 and 207 (2,226 before at the top on this netlist).
2. The partition repaired hold on placement estimates after the tree, with 2,969 buffers. Once routed and extracted, most repaired ends stood 20 to 40 ps over the ECO's margin of 14 ps at the fast corner. That repair is gone; the first hold repair is on the global routes, as at the top.
3. The router's hold repair pads ends that already meet the margin narrowly. On the partition's global routes, padding only the ends that miss it took 1,816 buffers against 2,835 (a trial on one database). The tool settings in tools/ now ask for that at both levels.

The class left is the partition's input ports. The registers that capture `obs_data`, `jones_data` and the configuration sit behind clock gates at the end of the tree: `hold[0]` was clocked 30.7 ps after the reference register at the fast corner and 54.5 ps after it at the slow corner, against a minimum input delay of 0 at the mean arrival. A minimum input delay above 0 is not given by the neighbour: the top drives the west pins from its port buffers and the east pins from its own registers, whose arrival at the partition is balanced to the partition's mean only within 10 ps. This class was left as it is.

Cells and figures of the partition:

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard cells
     - Hold buffers
     - Setup
     - Hold
     - Power at the peak
   * - First full pass (commit 905c732)
     - 44,494
     - 4,610
     - +21.1 ps
     - +13.5 ps (FF)
     - 26.5 mW
   * - Commit e87b212
     - 42,636
     - 2,953
     - +13.5 ps
     - +10.7 ps (FF)
     - 26.4 mW

The power of both layouts is sign-off's over the peak window with the memories at the estimates. Hold buffers switch with their data, so the 1,657 removed buffers are worth only 0.1 mW there. Setup is 7.6 ps lower: the M6 pair over the lowest rows takes tracks where the lanes' logic meets its memories.

Not run
-------

The hold buffer classes come from the routed netlists, by following buffer chains to their first endpoint. Each figure above is from one run; the drop was not measured at the other corners, and the top's drop was not measured on the gated top RTL in this record.
