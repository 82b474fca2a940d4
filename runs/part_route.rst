Partition from clock tree to GDS
================================

The partition was taken from its placed database through the clock tree, routing, ECO, fill, the GDS merge and the hand-off views. The whole flow, from synthesis to GDS and views, takes about 5 minutes at 8 threads and reproduces its results exactly.

First whole sign-off
--------------------

The first routed layout was judged by the whole sign-off command (31 minutes). It failed six checks:

.. code-block:: text

   FAIL  structure   drivers: 8 nets with drivers that can fight: scan_out[0] ... scan_out[7]
   FAIL  ir          drop/VDD 0.98429 % (at most 0.8), 6.89 mV at clkbuf_leaf_10_clk_core (97.578, 83.43)
                     drop/VSS 1.0724 % (at most 0.8), 7.51 mV at clkbuf_leaf_10_clk_core (97.578, 83.16)
   FAIL  clocks      slew/func/TT 88.035 ps (at most 60), 239 of 5881 pins over
   FAIL  gatesim     top_history.v:81 assertion fails from the all-ones start
   FAIL  mutants     22 of 30 caught (at least 26)
   ERROR record      runs/signoff.csv has no row for tracker_part

Setup slack was +18.9 ps at the slow corner and hold +6.2 ps at the fast corner, and DRC, LVS and routing passed.

Causes and fixes
----------------

- **Drop.** The core's M5 straps stopped 9.9 um short of the east edge, where the root clock gate, the clock trunk and the east port buffers sit, so their rails were fed from one side only. An M5 pair 0.5 um inside the east core edge brought the drop to 0.72% on VDD and 0.62% on VSS.
- **Clock slew.** Each memory's clock pins (25 fF each) hung on a register leaf net. Each memory now gets a leaf buffer of its own, and no clock pin is over 60 ps at the typical corner.
- **Scan outputs.** The port buffer that placement put on each scan output kept the port's net after stitching. The stitch stage now removes it.
- **Overflow.** Global route overflowed by one track on three M5 edges in the pin channel west of a register file. The M5 capacity cut was lowered from 25% to 15%, which gave no overflow and a clean detailed route.
- **Gate-level start.** The top's stretched reset was a plain register, so from an all-ones start the history unit was out of reset in the first cycle. The stretch now clears with the reset synchronizer (RTL change).
- **Mutants.** Sharper bench checks caught two more. The rest change no output at `LANES` = 6 and are listed as pending.

Results of the final layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS (ps)
     - Hold, FF (ps)
     - Overflow / DRC
     - Cell area, utilization
   * - Detailed placement, ideal clocks
     - +22.1 / 0
     - +8.1
     - 
     - 59.0%
   * - Clock tree
     - +6.3 / 0
     - +6.1
     - 
     - 8,871 um2, 61%
   * - Global route
     - +12.7 / 0
     - +7.1
     - 0
     - 8,923 um2, 62%
   * - Detailed route, ECO, fill
     - +19.5 / 0
     - +7.2
     - 0 / 0
     - 8,923 um2, 62%

The tree has 293 buffers, with about 301 ps of insertion at the slow corner, and the root gate is fixed beside the clock pin. Hold repair added 3,596 buffers, mostly on input ports, whose hold budget counts from the mean clock arrival, and in front of the memories. SLVT is 13.8% of the final cells. An `--only` run on this layout passed placement, structure, grid, LVS, electrical, slack, routing, DRC, IR and clocks, with setup +23.2 ps and hold +7.3 ps at sign-off's extraction.

Not run on this layout in this record: a whole sign-off, gate-level simulation and mutants (those are in the README's figures where a later run gives them).
