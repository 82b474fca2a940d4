Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the memories and the specification's uncertainty, with ideal clocks until a clock tree is built. Hold is at the same corner unless the row says FF. Overflow and DRC count are given once routing exists. The record of each run is the file named in the first column.

The rows of commits 5d69879, e87b212, b21a7a9 and ee214c7 ran on a working history that was not kept. Their changes stand in commits 7ccda02 (the top's clock gates), 187fb6f (grid, scan order and hold repair), 9d13fbe (sign-off configuration and hand-off), f8b7fb8 (checks), 6b6501f (tool settings) and 24003e4 (documents). Commit 486b1f9 builds the layouts of ee214c7: its rebuilt views of both levels equal, byte for byte, those committed from ee214c7's release build.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `trial_synthesis.rst`
     - 756d2b3
     - partition
     - synthesis, LANES 4, 6, 9
     - 3, 1, 0 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 29,898 / 35,559 / 37,972 cells
   * - `part_placement.rst`
     - 1dcb232
     - partition
     - global placement
     - -3.4
     - -3.4
     - +6445.7
     - +8.6
     - 
     - 
     - 34,698 cells, 4,860 um2 cells, 54.0%
   * - `part_placement.rst`
     - 1dcb232
     - partition
     - detailed placement, 8 chains
     - +22.0
     - 0
     - +6438.7
     - +7.9
     - 
     - 
     - 5,537 um2 movable, 59.1%
   * - `top_placement.rst`
     - baa03f5
     - top
     - detailed placement
     - -518.3
     - -2014.6
     - +6178.5
     - +14.9
     - 
     - 
     - 38,817 cells, 76.5% with partitions
   * - `top_placement.rst`
     - 42e7377
     - top
     - detailed placement, scan_en held in func
     - +28.1
     - 0
     - +6108.2
     - +14.9
     - 
     - 
     - 6,119 um2 movable, 76.6% with partitions
   * - `part_route.rst`
     - 9914dc1
     - partition
     - detailed route, ECO, fill, GDS
     - +19.5 (flow), +23.2 (sign-off)
     - 0
     - +6291
     - +7.2 (FF)
     - 0
     - 0
     - 8,923 um2 cells, 62%
   * - `top_route.rst`
     - 9914dc1
     - top
     - detailed route, ECO, fill, GDS
     - -36.7 (flow), -3.8 (sign-off)
     - -3.8 (sign-off)
     - passes
     - passes (sign-off)
     - 0
     - 0
     - 68,583 um2 with partitions, 77%
   * - `closing_signoff.rst`
     - 905c732
     - partition
     - whole sign-off of the routed partition
     - +14.9 (flow), +21.1 (sign-off)
     - 0
     - +6310 (sign-off)
     - +13.5 (FF, sign-off)
     - 0
     - 0
     - 8,996 um2 cells, 62%
   * - `closing_signoff.rst`
     - 5d13c6b
     - top
     - whole sign-off, M7 pairs every 10 um
     - +5.1 (flow), +12.9 (sign-off)
     - 0
     - +6149 (sign-off)
     - +7.4 (FF, sign-off)
     - 0
     - 0
     - drop 1.65% on VDD (limit 1.6%)
   * - `closing_signoff.rst`
     - 905c732
     - top
     - whole sign-off, M7 pairs every 5 um
     - +7.5 (flow), +44.9 (sign-off)
     - 0
     - +6152 (sign-off)
     - +8.3 (FF, sign-off)
     - 0
     - 0
     - 68,402 um2 with partitions, 77%
   * - `peak_drop_and_hold.rst`
     - 5d69879
     - partition
     - routed, leaf-order scan chains, hold on global routes only, drop at the peak window
     - +21.5 (flow)
     - 0
     -
     - +14.0 (flow)
     - 0
     - 0
     - drop 1.48% on VDD at the peak (limit 0.8%), 2,327 hold buffers
   * - `peak_drop_and_hold.rst`
     - e87b212
     - partition
     - routed, M6 pair over the memories, memory clock buffers on M5 straps
     - +13.5 (sign-off)
     - 0
     -
     - +10.7 (FF, sign-off)
     - 0
     - 0
     - drop 0.77% on both rails at the peak, 2,953 hold buffers
   * - `peak_drop_and_hold.rst`
     - e87b212
     - top
     - routed on that partition, RTL of the first full pass
     - +24.4 (flow)
     - 0
     -
     - +1.8 (flow)
     - 0
     - 0
     - drop 0.97% on VDD at the peak, 578 hold buffers
   * - `idle_power.rst`
     - b21a7a9
     - top
     - routed with 21 new clock gates, idle check on the routed netlists
     - +35.8 (flow)
     - 0
     -
     - +2.9 (flow)
     - 0
     - 0
     - idle 5.7% in all, top's own cells 1.33 of 1.70 mW
   * - `mutants_1.6d.rst`
     - 24003e4
     - partition
     - mutant checks alone, sign-off 1.6d
     -
     -
     -
     -
     -
     -
     - 24 of 30 and 18 of 20, all six survivors' proofs at 8 frames
   * - `top_clock_slew.rst`
     - 9a2c8c3, 425b9e9
     - top
     - laid out again on the partition's new views, timing checks of sign-off
     - +34.7 (sign-off)
     - 0
     -
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - clock slew 65.6 ps at TT (limit 60), 54.9 ps with one memory to a leaf
   * - `liberty_views.rst`
     - 486b1f9, 9a2c8c3
     - top
     - top Liberty view against flat timing, on parasitics extracted as sign-off extracts them
     -
     -
     -
     -
     -
     -
     - tightest margin -15.4 ps before, -0.50 ps (SS) and -0.03 ps (FF) on the release layout, check passes
   * - `release_1.0.rst`
     - 9345872
     - partition
     - make signoff from a clean clone, whole and release runs
     - +13.5 (sign-off)
     - 0
     - +6334 (sign-off)
     - +10.7 (FF, sign-off)
     - 0
     - 0
     - 5,821 um2 cells, 61%, drop 0.77%
   * - `release_1.0.rst`
     - 9345872
     - top
     - make signoff from a clean clone, whole and release runs, on the partition's views timed on sign-off's extraction
     - +38.3 (sign-off)
     - 0
     - +6150 (sign-off)
     - +5.2 (FF, sign-off)
     - 0
     - 0
     - 6,450 um2 cells, 77%, drop 1.22%
   * - `top_vss_hotspot.rst`
     - 37fe1d9
     - top
     - make synthesis-top top NUM_CORES=4, sign-off's power, ir, slack, clocks and electrical checks
     - +31.2 (sign-off)
     - 0
     - +6129 (sign-off)
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 77%, drop 0.91% (VSS, at u_part2's pin)
   * - `release_1.1.rst`
     - b0ae32c
     - partition
     - make signoff from a clean clone, whole and release runs, with the input capture registers clocked early
     - +17.2 (sign-off)
     - 0
     - +6325 (sign-off)
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - 5,711 um2 cells, 60%, drop 0.71%
   * - `release_1.1.rst`
     - b0ae32c
     - top
     - make signoff from a clean clone, whole and release runs, with the clock pins balanced on sign-off's extraction
     - +6.1 (sign-off)
     - 0
     - +6155 (sign-off)
     - +14.0 (FF, sign-off)
     - 0
     - 0
     - 6,543 um2 cells, 77%, drop 0.89%
   * - `vt_recovery.rst`
     - 20e55dc with the recovery of 9910944 added to its ECO
     - partition
     - the ECO and the finish stage from release 1.1's detailed route, twice, with and without the recovery
     - +17.6
     - 0
     - 
     - +13.2 (FF)
     - 
     - 0
     - 5,711 um2 cells, SLVT 7.9% of the cells (19.8% before)
   * - `release_1.2.rst`
     - b9e19ed
     - partition
     - make signoff from a clean clone, whole and release runs, with the ECO one corner a session and SLVT recovery
     - +17.6 (sign-off)
     - 0
     - +6312 (sign-off)
     - +13.3 (FF, sign-off)
     - 0
     - 0
     - 5,745 um2 cells, 60%, drop 0.71%
   * - `release_1.2.rst`
     - b9e19ed
     - top
     - make signoff from a clean clone, whole and release runs, with the balance on the partition's own insertion
     - +42.2 (sign-off)
     - 0
     - +6146 (sign-off)
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - 6,446 um2 cells, 77%, drop 0.89%
   * - `eco1_development.rst`
     - 34a0568
     - top, ECO level
     - rotation lock ECO runs 1 to 7 on the routed release 1.2 top, insertion and repair
     - +10.7 (run 7, flow)
     - 
     - 
     - +5.4 (FF, flow)
     - 
     - 0
     - 1,300 cells added, none moved
   * - `eco1_development.rst`
     - 34a0568
     - top, ECO level
     - run 8 (setup margin 20 ps) to GDS, whole sign-off run in the development worktree
     - +26.3 (sign-off)
     - 0
     - +6132 (sign-off)
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - 1,324 cells added, none moved; 48,275 placed; drop 0.89%

   * - `defects_1.3.rst`
     - 0351f54
     - partition and top, RTL
     - testbench runs of the three faults' cases on the unmended and the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release_1.3.rst`
     - 1c2c06f
     - partition
     - runs 2 and 3 (tap updater's mend): stopped at detailed routing (die grown past the frozen outline), then at the clock tree (scan output buffers removed)
     - 
     - 
     - 
     - 
     - 
     - DRT-0073 on 505 pins (run 2)
     - die 100.710 x 150.120 um (run 2)
   * - `release_1.3.rst`
     - 1ab388d
     - partition, top
     - run 6, both levels to GDS and whole sign-off runs side by side
     - +10.4 partition, +32.3 top (sign-off)
     - 0
     - +6284, +6160 (sign-off)
     - +14.0, +5.3 (FF, sign-off)
     - 0
     - 0
     - top crossings failed (gated_by), top power taken without the partition's outputs
   * - `release_1.3.rst`
     - b3ee512
     - partition, top
     - release build: make signoff on a clean clone, both levels to GDS, whole runs with --record, own checks
     - +10.4 partition, +32.3 top (sign-off)
     - 0
     - +6284, +6160 (sign-off)
     - +14.0, +5.3 (FF, sign-off)
     - 0
     - 0
     - 39,920 and 47,958 cells placed; drop 0.71% and 0.90%; 109.5 mW
