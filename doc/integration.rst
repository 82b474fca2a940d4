Integration notes
=================

The tracker is delivered as one hard block, `tracker_top`, of 145.206 by 633.960 um in ASAP7. It holds four copies of the partition `tracker_part` in a column along its west edge and its own logic in a spine to their east. The equalizer connects on the west edge, where each partition has its observation input and tap output. The clocks, resets, scan ports and the AHB-Lite slave are on the east edge. The block has one supply, which you feed through flip-chip bumps onto its top metal. This document gives you what you need to place the block in a chip. The interface document gives the function of every port.

Figures that come from a layout stand in tables with a Run column. Unless a row says otherwise, they come from the release run of commit b0ae32c (release 1.1), in which both levels were built from a clean checkout of that commit and judged by `make signoff`, and from the project's own checks in that run. The layouts of that run are the release layouts, and its report lines are kept in the run record "Release 1.1".

Floorplan
---------

The outline is frozen (specification, "RTL freeze and outlines"). The core stands 2.160 um inside the outline on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place (um)
     - Orientation
     - Run
   * - Block outline
     - 145.206 x 633.960
     -
     - specification, "RTL freeze and outlines"
   * - Core
     - 140.886 x 629.640, from (2.160, 2.160)
     -
     - same
   * - `u_part0`
     - 100.440 x 149.580 at (7.560, 2.160)
     - R0
     - final layout of the top, release run
   * - `u_part1`
     - 100.440 x 149.580 at (7.560, 162.540)
     - MX
     - same
   * - `u_part2`
     - 100.440 x 149.580 at (7.560, 321.840)
     - R0
     - same
   * - `u_part3`
     - 100.440 x 149.580 at (7.560, 482.220)
     - MX
     - same
   * - History memories (`fakeram_256x64`)
     - 16.720 x 42.000 at (126.306, 324.000) and (126.306, 371.520)
     - R0
     - same

Places are lower-left corners of the placed outline. The channels between the partitions are 10.80, 9.72 and 10.80 um from south to north, against the specification's limit of 12 um. They differ because each copy sits on the row pairs and the M4 track grid, which moves the MX copies by one row. A column of 5.40 um west of the partitions (x from 2.160 to 7.560) holds the gates and buffers between the partitions' west pins and the block's pins. The spine runs from x = 108.000 to the east edge of the core. Its first 10 um beside each partition hold the registers that face that partition's east pins.

Inside the block, cells are kept out of a 5 um channel west of each history memory, where its pins face, and inside each partition out of a 5 um channel west of each accumulator register file and of the master tap memory. None of these keep-outs reach the block's outline. Keep the halo that your floorplan uses for hard blocks around the outline.

The block uses every metal layer over its whole area, so no layer over it is left to the chip. Route your signals around the block and into its edge pins, and feed its supply at the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - M1
     - Cell pins and rails
   * - M2 to M7
     - Signals, with clocks on M4 to M7. The block's signal pins are on M4.
   * - M5, M6
     - Also the supply straps of the partitions and the spine
   * - M7
     - Also supply straps of 0.544 um, a VDD and VSS pair every 5 um across the die
   * - M8, M9
     - Supply only: straps of 1.8 um, a VDD and VSS pair every 6 um over the whole block. The M9 straps are the block's supply pins, and the bumps land on them.

Pins
----

Every signal pin is a 0.084 x 0.024 um shape on M4 at the west edge (x = 0) or the east edge (x = 145.206), on the M4 track grid (pitch 0.048 um, offset 0.012 um). The budgets come from the top's constraints and are at least those of the sign-off configuration. A budget is the time outside the block, counted from the mean clock arrival at the block's registers (see "Clocks"). Every minimum budget is 0. The budgets assume that a BUFx2_ASAP7_75t_R drives each input and that each output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - Pins (p = 0 to 3)
     - Dir
     - Edge
     - Clock
     - Budget outside the block, functional mode
   * - `obs<p>_valid`, `obs<p>_data[329:0]`
     - in
     - west
     - `clk_core`
     - 380 ps
   * - `obs<p>_ready`
     - out
     - west
     - `clk_core`
     - 380 ps
   * - `tap<p>_valid`, `tap<p>_data[143:0]`, `tap<p>_sc[1:0]`, `tap<p>_word[3:0]`
     - out
     - west
     - `clk_core`
     - 380 ps
   * - `ahb_hsel`, `ahb_haddr[7:0]`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`, `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_hwdata[31:0]`, `ahb_hready`
     - in
     - east
     - `hclk`
     - 1.25 ns
   * - `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata[31:0]`
     - out
     - east
     - `hclk`
     - 1.25 ns
   * - `scan_in[37:0]`, `scan_out[37:0]`
     - in, out
     - east
     - `clk_core`
     - 266.7 ps (30% of the period)
   * - `scan_in[39:38]`, `scan_out[39:38]`
     - in, out
     - east
     - `hclk`
     - 750 ps (30% of the period)
   * - `clk_core`, `hclk`
     - in
     - east
     - clocks
     -
   * - `core_rst_n`, `hresetn`
     - in
     - east
     - asynchronous
     - Inside the block, the wire to each reset synchronizer is bounded to one period of its clock.
   * - `scan_en`
     - in
     - east
     - static
     - Held at 0 in functional mode and at 1 in shift mode

In shift mode every port but the clocks and `scan_en` has a budget of 3.0 ns, 30% of the 10 ns period. The hold slack left at the pins is small. At FF the release run of the top leaves +31.5 ps at `scan_in[34]`, +7.3 ps at `obs1_valid` and +27.7 ps at `ahb_hwdata[7]`, the least of each group of inputs, so an input must not change before the mean arrival of its clock at the block's registers.

The pins of each partition's buses stand at the height of the partition's own pins, and those of the MX copies are mirrored. The heights below are those of the final layout of the top in the release run.

.. list-table::
   :header-rows: 1

   * - Partition
     - `obs<p>_data`, y (um)
     - `tap<p>_data`, y (um)
     - `obs<p>_valid`, `obs<p>_ready`, `tap<p>_valid`, `tap<p>_sc`, `tap<p>_word`, y (um)
     - Run
   * - `u_part0`
     - 41.820 to 116.508
     - 120.636 to 138.780
     - 85.020 to 119.580
     - final layout of the top, release run
   * - `u_part1`
     - 197.772 to 272.460
     - 175.500 to 193.644
     - 194.700 to 229.260
     - same
   * - `u_part2`
     - 361.500 to 436.188
     - 440.316 to 458.460
     - 404.700 to 439.260
     - same
   * - `u_part3`
     - 517.452 to 592.140
     - 495.180 to 513.324
     - 514.380 to 548.940
     - same

.. list-table::
   :header-rows: 1

   * - East pins
     - y (um)
     - Run
   * - `scan_in` and `scan_out` bits 0 to 7 (`u_part0`)
     - 71.052 to 78.540
     - final layout of the top, release run
   * - `scan_in` and `scan_out` bits 8 to 15 (`u_part1`)
     - 235.692 to 243.180
     - same
   * - `ahb_*`
     - 265.068 to 303.948
     - same
   * - `core_rst_n`, `hclk`, `hresetn`, `scan_en`, `clk_core`, `scan_in` and `scan_out` bits 32 to 39
     - 305.004 to 328.908 (`hclk` at 305.100, `clk_core` at 312.876)
     - same
   * - `scan_in` and `scan_out` bits 16 to 23 (`u_part2`)
     - 390.732 to 398.220
     - same
   * - `scan_in` and `scan_out` bits 24 to 31 (`u_part3`)
     - 555.372 to 562.860
     - same

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Uncertainty, setup and hold
     - Shift period
     - Uncertainty in shift, setup and hold
   * - `clk_core`
     - 888.9 ps (1.125 GHz)
     - 26.7 ps, 8 ps
     - 10 ns
     - 300 ps, 8 ps
   * - `hclk`
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
     - 10 ns
     - 300 ps, 8 ps

The two clocks are asynchronous in both modes. Every crossing between them goes through a two-flop synchronizer or a bundle that a request and an acknowledge hold stable, and the constraints bound each crossing to one core period and drop its hold check. Timing applies 5% of on-chip variation to cells and wires and 10% to the memories, which have a typical view only.

Every budget counts from the mean clock arrival at the block's registers, not from its clock pin. Your clock tree should therefore deliver each clock to the block's pin early by the block's insertion delay below, so that the block's registers are clocked with yours. The figures are the mean arrival at the registers, from the clock pin driven by a BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
     - Run
   * - `clk_core`, mean arrival at the registers
     - 492.0
     - 367.1
     - 296.4
     - release run of the top
   * - `hclk`, mean arrival at the registers
     - 233.5
     - 173.8
     - 139.2
     - same
   * - `clk_core`, skew among the registers
     - 48.0
     -
     -
     - same
   * - Worst clock slew (limit 60 ps)
     -
     - 35.6
     -
     - same

The top does the same for each partition. Its clock tree takes each partition's clock pin as a sink with the insertion delay of the partition's Liberty view, and after global routing it buffers each pin toward the top's mean register arrival less the partition's insertion delay. After detailed routing its ECO balances the four pins again, on an extraction equal to sign-off's and at the slow and the fast corner. The insertion delay that it balances against is the time from the pin to the mean arrival at the partition's registers, which the partition's view stage writes next to each Liberty view (`tracker_part_slow.insertion`, `_typical.insertion`, `_fast.insertion`) for pin slews of 0 to 40 ps, and the top reads it at the slew that each pin sees. If you place the partition yourself, balance its clock pin against the same table. The view's arcs from `clk_core` to the registers, `min_clock_tree_path` and `max_clock_tree_path`, give the shortest and longest paths.

Inside the partition, the registers that capture the input ports (`obs_data`, `jones_data`, the configuration and the valid handshake) are clocked about 50 ps before the partition's mean arrival at the slow corner and 19 to 26 ps before it at the fast one, and the window registers behind them 24 and 16 ps before it. The ports' minimum delays stay 0 at the mean arrival, so the hold margin on the partition's input paths comes from its own tree rather than from buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest path in the view, slew 0 to 319 ps (ps)
     - Longest path in the view (ps)
     - Mean register arrival, slew 0 / 20 ps at the pin (ps)
     - Run
   * - SS, 0.63 V, 100 C
     - 199.6 to 231.3
     - 282.1 to 314.0
     - 242.2 / 248.0
     - the partition's hand-off views and insertion tables, release 1.2
   * - TT, 0.70 V, 25 C
     - 146.3 to 167.7
     - 203.8 to 225.1
     - 175.8 / 180.9
     - same
   * - FF, 0.77 V, 0 C
     - 114.9 to 128.8
     - 161.7 to 175.6
     - 139.4 / 143.4
     - same

Flat timing of the release layouts, at SS and FF only, shows how the partitions' registers line up with the top's once the partitions are placed in it. It reads both levels' wires of every net that crosses a partition pin, and counts the port budgets from the top's own registers, as the top's sign-off does.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partitions' clock pins (ps)
     - Partitions' registers, mean (ps)
     - Top's registers, mean (ps)
     - Run
   * - SS
     - 236.0 to 240.0
     - 481.7 to 486.1
     - 481.2
     - flat timing check of release 1.2
   * - FF
     - 141.0 to 145.2
     - 281.9 to 286.4
     - 286.0
     - same

Flat timing finds setup +17.6 ps (functional mode, SS) and hold +5.4 ps (FF, both modes), and no negative slack in either mode. The partitions' registers are clocked from 0.5 to 4.9 ps after the top's at SS and from 4.1 ps before to 0.4 ps after them at FF. The top repairs hold to 5 ps, and to 9 ps at the partitions' pins, where hold through the partition's view stood up to 3.6 ps above flat timing at the scan inputs (release 1.1's layouts). If you time the partition by its views, keep a hold margin of at least 4 ps at its scan inputs.

.. list-table:: Timing at sign-off
   :header-rows: 1

   * - Slack
     - Top
     - Partition
     - Run
   * - Setup, functional mode, SS
     - +6.1 ps
     - +17.2 ps
     - release runs of both levels
   * - Hold, both modes, FF
     - +14.0 ps
     - +9.4 ps
     - same
   * - Setup, shift mode, SS
     - +6.16 ns
     - +6.33 ns
     - same

Resets
------

Both reset pins are asynchronous and active low. Each enters a synchronizer on its own clock, which asserts at once and releases on the second rising edge of that clock, so the clock must run for the release. You can assert either reset alone, and the two need no order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - What the other domain sees
   * - `core_rst_n`
     - One `clk_core` cycle. The block stretches it so that each partition's own reset is low for at least 16 `clk_core` cycles.
     - Partitions, collector, tracker, Jones registers (to the identity), configuration shadow and history pointers. `obs<p>_ready` and `tap<p>_valid` fall at once.
     - The hclk registers keep their values. The hclk side latches the reset, so a pulse shorter than an `hclk` cycle is seen too. STATUS bit 0 is set, and a HIST_LO read that waits, or that is issued during the reset, ends with ERROR.
   * - `hresetn`
     - One `hclk` cycle
     - AHB slave and registers, to their reset values. `ahb_hreadyout` falls.
     - The clk_core side ignores the request lines, keeps its shadow and keeps running.

The minimum low times are those of the four-state check in the release run, which pulsed `core_rst_n` for one `clk_core` cycle and `hresetn` for one `hclk` cycle. No shorter pulse was simulated.

After `core_rst_n` rises, the core side sets its handshake toggles equal to the hclk side's for 4 cycles. The hclk side waits 4 `hclk` cycles after it sees the release and then sends the whole configuration once. The shadow raises `cfg_loaded`, and each partition, once it has written and sent its initial taps, raises `obs<p>_ready`. Wait for `obs<p>_ready` before you offer observations.

After `hresetn` rises, `ahb_hreadyout` stays low until the synchronizer releases, so a transfer offered at once waits and then completes normally. The hclk side then waits 4 cycles and sends the whole configuration once. Note that these are the reset values, so a reset of the hclk domain alone also returns the core's configuration to its reset values. Write the registers again after it.

The interface document, section "Resets", gives every case in full.

Scan and clock gates
--------------------

In shift mode you hold `scan_en` at 1 and run both clocks at 10 ns (100 MHz). `scan_en` selects the scan input of every flop and opens every clock gate, so each flop of a chain shifts on every edge of its clock. Each chain stays within one clock. Every flop is a scan flop except the 16 flops of the top's reset synchronizers and stretch, which have asynchronous clears and no scan twin.

.. list-table::
   :header-rows: 1

   * - `scan_in` and `scan_out` bits
     - Chains of
     - Clock
     - Flops in each chain
     - Run
   * - 8p to 8p+7 (p = 0 to 3)
     - partition `u_part<p>`
     - `clk_core`
     - 735, and 736 in chain 8p+7
     - scan description of the release run's hand-off views, and the scan check in that run
   * - 32 to 37
     - top
     - `clk_core`
     - 936 in chains 32, 34 and 36, 937 in chains 33, 35 and 37
     - same
   * - 38, 39
     - top
     - `hclk`
     - 192 and 193
     - same

Shift mode is signed off at 10 ns on both clocks (table "Timing at sign-off").

Each flop passes its inverted output to the next, and some other cells on a chain invert too. A chain's output is therefore its input delayed by its length, and inverted when its count of inversions is odd, which differs from chain to chain.

In functional mode `scan_en` must be held at 0. Neither mode of the top times `scan_en` as data, because it is a constant in each. Change it only while both clocks are stopped, and give its tree time to settle before the next edge. No run gives its settling time (see "Limitations and open items").

Every clock gate is an ICGx1_ASAP7_75t_R whose test enable (SE) is driven by `scan_en`.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock gates
     - Run
   * - Each partition
     - 13: the root gate beside the clock pin, the trunk gates of the held observation and the Jones input, the two window buffers, each of the six lanes, the tap updater and the Stokes accumulator
     - final netlist of the partition, release run
   * - Top
     - 21: on `clk_core` the collector, its decode registers, its input registers from each partition (4), each partition's copy of the Jones broadcast (4), the configuration shadow's own fields and each partition's set (5), the rotation tracker, the history capture and the history's fetched entry, and on `hclk` the AHB register file, the configuration bundle and the history fetch
     - final netlist of the top, release run

Registers
---------

The AHB-Lite slave decodes address bits [7:2], so it occupies a 64-byte window, and you assign its base address. Only word transfers are supported, and every other size gets an ERROR response. The register map is in the interface document, section "Register map", and the outcome of conflicting transfers in section "Transfer outcomes".

Release 1.3
-----------

Release 1.3 lays out both levels again, inside the frozen outlines and with the same pins, from the frozen RTL with two patches. No port of either level changes. You see these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - What you see
   * - Two registers
     - LOCK_CTRL at 0x40 and LOCK_STATUS at 0x44 (interface document, "Register map"). Both reset to 0, which leaves the detector off. Offsets 0x48 to 0xFC still read 0 and answer OKAY.
   * - ID
     - The revision byte [15:8] reads 0x02, so the ID is 0x5054_0206 at `LANES` = 6 (0x5054_0106 in release 1.2).
   * - Overlapping rounds
     - A tracked round that closes while a Jones update is in flight starts no update (interface document, "Transfer outcomes"). Such rounds occur only after a change of SC_ENABLE. In release 1.2 both rounds started from the same J, and the later update overwrote the earlier one.
   * - History
     - Every round that closes with capture on writes its eight error-power entries, in the order of the closes. While two rounds' entries are still to be written, a configuration transfer waits for one of them, up to 16 `clk_core` cycles.
   * - Tap updates
     - Each update applies one TAP_STEP value, the one in the shadow when the update is issued, to both of its steps.
   * - Resets
     - The clk_core reset is stretched to at least 16 cycles (4 in release 1.2), and each domain sees the other's reset two or three of its own edges after it falls, through a two-flop synchronizer.
   * - Views
     - Both levels' LEF, Liberty, SDC and scan descriptions come from the new layout (`views/`). The outlines, pins and pin order are those of release 1.2.

Supply, bumps and power
-----------------------

The block has one supply, VDD at 0.70 V (0.63 V at SS and 0.77 V at FF), with VSS as its ground. It has no power switch, no retention and no second domain. VDD and VSS each carry the block's whole current, which is its power divided by 0.70 V.

The supply enters only at 39 flip-chip bumps of 16 um on a 50 um grid, three columns by thirteen rows, with VDD and VSS alternating like a checkerboard (20 VDD and 19 VSS). Each bump feeds the M9 straps of its rail under its pad.

.. list-table::
   :header-rows: 1

   * - Row
     - y (um)
     - x = 22.603 um
     - x = 72.603 um
     - x = 122.603 um
     - Run
   * - 0, 2, 4, 6, 8, 10, 12
     - 16.980 + 50 x row
     - VDD
     - VSS
     - VDD
     - power grid of the top, release run
   * - 1, 3, 5, 7, 9, 11
     - 16.980 + 50 x row
     - VSS
     - VDD
     - VSS
     - same

The release run fed the grid from these bumps. The bump list is derived from the top's power grid, so a change of the grid moves it.

The peak power is the power over the workload's sustained acquisition window, from `sustain_start_ns` to `sustain_end_ns` of the top testbench's workload run (399.9 to 3499.9 ns in the release run). The idle window runs from `idle_start_ns` to `idle_end_ns` (5195.1 to 7295.1 ns in the same run). Each memory counts at the specification's estimate (1 mW for each `fakeregfile_64x64`, 3 mW for the `fakeram7_64x256` and 1.5 mW for each `fakeram_256x64`) in place of the power tables of the placeholder views, plus the leakage that the views keep (128.9 uW a memory) and the switching power of the nets that the memory drives (specification, "Floorplan, power and budgets"). In the release runs the partition's seven memories drew 10.24 mW against their estimates' 9 mW, and the top's two drew 3.26 mW against 3 mW. All figures are at TT.

.. list-table::
   :header-rows: 1

   * - Power
     - Each partition
     - Top, without its partitions
     - Whole block
     - Current in VDD and in VSS, whole block
     - Run
   * - Peak, sign-off, sustained window
     - 25.87 mW
     - 5.12 mW
     - 108.6 mW
     - 155 mA
     - release runs of both levels
   * - Standard cells, sustained window
     - 15.58 mW
     - 1.838 mW
     - 64.21 mW
     - 91.7 mA
     - idle power check in the release run
   * - Standard cells, idle window
     - 0.540 mW
     - 1.448 mW
     - 3.61 mW
     - 5.2 mA
     - same

The standard-cell rows come from the idle power check, which takes each pin's activity from the simulated netlists of both levels. Its sustained figures are within 0.3% (partition) and 1.5% (the top's own cells) of sign-off's power over the same window. The partition's figures are those of `u_part0`. The memories' idle power is not estimated, so the idle current of the whole block is higher than the standard cells' 5.2 mA by the memories' standby current.

The static drop is limited to 3% of the supply on each rail at 1.25 times the peak, with 0.8% for the partition and 1.6% for the top at the peak (same section). Both levels' drops add, and a static drop scales with the current.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (limit 0.8%)
     - Top (limit 1.6%)
     - Both levels at 1.25 times the peak (limit 3%)
     - Run
   * - VDD
     - 0.709% (4.96 mV)
     - 0.844% (5.91 mV, at `u_part0`'s supply pin)
     - 1.94%
     - release runs of both levels, and the drop check in the release run
   * - VSS
     - 0.671% (4.70 mV)
     - 0.889% (6.22 mV, at `u_part2`'s supply pin)
     - 1.95%
     - same

Hand-off
--------

`make handoff` builds the hand-off package from the finished layouts of both levels: the views of both levels, a description of the scan chains, the bump list, and the power of each level and rail. Build it from the same commit as the layouts that you integrate.

Each level comes with one SPEF (`tracker_part.spef`, `tracker_top.spef`), which serves every corner. The kit's extraction rules hold one process corner, so the parasitics at SS, TT and FF are the same, and the Liberty views of all three corners are timed on this one file. Read it at each corner that you time.

Limitations and open items
--------------------------

The block is not signed off. Two items are open, and the pending list holds each of them with its figure. The second table gives every other known limitation with its figure and run.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The top's levels check is open, because the partition's run ends OPEN, not PASS.
     - 0 of 1
     - release run of the top
   * - The partition's all-module mutant bar is not met. The six survivors change no output at `LANES` = 6, and sign-off's own proof leaves them undecided, because it stops after 20 seconds of CPU time or 8 time frames whatever the design's patience (in the release run each of the six stopped at 8 frames). The project's mutant proof shows each survivor equivalent to the RTL at the partition's ports (project checks, "Mutant proofs"), so the item stands against sign-off's proof and not against the design.
     - 24 of 30 caught against 26 (control draw 18 of 20)
     - release run of the partition (release 1.1), and the project's mutant proof on commit 9345872

.. list-table:: Other limitations
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The memories are the platform's placeholder macros (`fakeregfile_64x64` and `fakeram7_64x256` in each partition, `fakeram_256x64` at the top). They have no layout and stay empty cells in the GDS, their timing is a typical view derated by 10%, and their power is the specification's estimate plus the leakage and output switching of their views. A chip needs real memories of the same size and pins in their place.
     - 7 memories in each partition, 2 at the top
     - final layouts, release run
   * - The top's own cells still draw most of their sustained power while the block is idle. Most of it is the top's clock network, which keeps toggling to reach the partitions' clock pins, whose gates are inside the partitions. The block as a whole meets the specification's limit.
     - 1.448 of 1.838 mW (78.8%), 1.189 mW of it clock; 5.6% of the sustained in all (limit 15%)
     - idle power check in the release run
   * - The top's Liberty view gives its setup checks a guard band of 3 ps, for the table error of the partition's view inside it. Its delay arcs and hold checks carry none. Compared with flat timing, no port's setup slack through the view is above the flat one by more than 0.5 ps, and the tightest port is within it. Hold through the view was not compared.
     - tightest margin -0.21 ps at `scan_out[33]` (SS) and -0.07 ps at `ahb_hresp` (FF), 2,080 ports at each corner
     - top Liberty check in the release run
   * - `scan_en` is not timed as data at the top, and its settling time is unknown.
     - a tree of 6,029 loads over 12 levels of buffers and inverters
     - final netlist of the top, release 1.0 (not counted again for release 1.1)
   * - The equivalence proof of the placed partition leaves glitches on the gated clocks unchecked, because its rule against new pulses on clocks is off.
     - rule off
     - the flow's equivalence proof of the placed partition
   * - The kit has no antenna rules, so sign-off's antenna check had nothing to judge. Your chip's antenna check must cover the block.
     - not applicable
     - release runs of both levels
   * - Power leaves out glitches, because the activity comes from simulation without cell delays.
     - not estimated
     - release runs of both levels
   * - The design is 53% above the first estimate of its size, at the planned `LANES` = 6 (specification, "Planned size"). `LANES` = 4 cannot meet the observation interval of 6 cycles.
     - 177,140 (4 x 34,710 + 38,300) synthesized cells against about 116,000
     - release runs of both levels
   * - The block was laid out at `LANES` = 6 only.
     - `LANES` = 9 through floorplan only, `LANES` = 4 not run
     - trial synthesis
   * - The release run did not use sign-off's release mode. In that mode the extra partition testbench does not count, so the partition's own testbench alone catches one control mutant fewer (bar 14 of 20), and an open item does not keep a check from failing. A release-mode run of the partition on the same build ended FAIL on its all-module bar alone (29 checks passed), and the top's on its levels check alone (30 checks passed).
     - 24 of 30 and 17 of 20 by the partition's own testbench
     - release-mode runs of both levels, commit b0ae32c
