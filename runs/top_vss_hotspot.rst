Top VSS drop beside the partitions
==================================

In release 1.0 the top's static VSS drop at the peak was 1.225% (limit 1.6%), at `clkbuf_leaf_51__06686_` (110.16, 321.84 um), in the spine just beside the south edge of `u_part2`. The cause was the M5 pair that the top's grid adds beside the partitions: it stood in the partitions' halo and reached none of the rails beside them. Commit 37fe1d9 moves it over the rows, and the top's worst drop is now at the partitions' own pins.

Runs
----

Both layouts were judged by sign-off's power and drop checks and by its slack, clock and electrical checks, each run with a folder of its own (OUT below is a folder outside the work tree):

.. code-block:: text

   signoff run --only power,lvs --out OUT/part_power -j 4 signoff/tracker_part.toml
   signoff run --only power,ir --out OUT/top_ir_before -j 4 signoff/tracker_top.toml
   signoff run --only slack,clocks,electrical --out OUT/top_timing_before -j 4 signoff/tracker_top.toml
   make synthesis-top top NUM_CORES=4
   signoff run --only power,ir --out OUT/top_ir_after -j 4 signoff/tracker_top.toml
   signoff run --only slack,clocks,electrical --out OUT/top_timing_after -j 4 signoff/tracker_top.toml

The top counts each partition at the power of the partition's own run, found beside the top's folder, and only once that run has read the partition's GDS. After a partition run of `--only power` the partitions drew nothing in the top's run (4.78 mW in all). With `--only power,lvs` (lvs took 75 s) each counted 26.4 mW, and the top drew 110.4 mW, as in the release. The first set of runs was on the release layout, the second on the top rebuilt with the change on the same partition.

Cause
-----

The drop map around the spot shows one hot rail. The VSS rail at y = 321.84 um sat at 8.57 mV from its west end (109.08 um) to x = 114.1 um and fell to 1.59 mV at x = 121.7 um. The rails on either side of it sat at 1.3 to 1.4 mV. The current file gives 40.4 uA on that rail east of x = 117 um (16.0 uA on M1 and 24.4 uA on M2), flowing to the via stacks of the spine's first M5 pair at x = 120.93 um. Over the 3.4 um before the stack the rail lost 3.65 mV, so the M1 and M2 rails together have about 27 ohm per um.

Almost all of that current is one cell. `clkbuf_10_3__f_clk_core`, a BUFx12 of the `clk_core` tree at x = 114.16 um on the row just below the rail, drew 27.5 uW. The cell that sign-off names, `clkbuf_leaf_51__06686_`, is a leaf buffer of a gated clock and drew 0.3 uW over the window. It stands at the rail's far end, where the drop is highest. A first run in which the partitions drew nothing read 7.92 mV at the same pin, so the spot is the top's own, and the partitions' current adds about 0.65 mV through the M7 to M9 mesh.

The rail had no feed at its west end. The rows beside a partition start 1.08 um east of it, past the halo that `cut_rows` keeps. The M5 pair that the grid adds beside the partitions stood 0.5 um east of them, at 108.44 um (VDD) and 108.63 um (VSS), over the halo, where no rail runs. It got via stacks only in the channels' rows, which run the full width of the core. Between y = 310 and 334 um it had 15 stacks on VSS, against 44 on the spine's pair at 120.93 um. Every rail beside a partition therefore hung from that one pair, 11.7 um (VDD) and 11.9 um (VSS) east of its west end. The heavy buffer, 6.8 um from the stacks, found the worst of these rails.

Fix
---

The power grid stage now places the pair 0.2 um east of the west end of the rows beside the partitions (`TOP_PDN_M5_ROW_INSET`), at 109.22 um (VDD) and 109.41 um (VSS), and finds that end from the rows themselves. In the same window the pair has 44 VSS and 45 VDD stacks, one on every rail. The stage and every later one were run again.

.. code-block:: text

   before  drop/VDD 0.93629 % (at most 1.6), 6.55 mV at _73152_ (109.431, 321.57)
           drop/VSS 1.2249 % (at most 1.6), 8.57 mV at clkbuf_leaf_51__06686_ (110.16, 321.84)
   after   drop/VDD 0.861 % (at most 1.6), 6.03 mV at u_part0 (57.78, 75.051)
           drop/VSS 0.90729 % (at most 1.6), 6.35 mV at u_part2 (57.78, 394.347)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 layout
     - Pair over the rows (commit 37fe1d9)
   * - Worst VDD drop
     - 0.936% (6.55 mV) at `_73152_` (109.43, 321.57)
     - 0.861% (6.03 mV) at `u_part0`'s supply pin (57.78, 75.05)
   * - Worst VSS drop
     - 1.225% (8.57 mV) at `clkbuf_leaf_51__06686_` (110.16, 321.84)
     - 0.907% (6.35 mV) at `u_part2`'s supply pin (57.78, 394.35)
   * - VSS drop on the rows around (110, 322), x 109 to 121 um, y 320.7 to 323 um
     - 8.57 mV
     - 1.22 mV
   * - Worst VSS drop at a top cell beside the partitions (x 109 to 121 um)
     - 8.57 mV
     - 3.47 mV at (118.37, 333.72), beside `clkbuf_1_0_0_clk_core`
   * - Worst VDD drop at a top cell anywhere
     - 6.55 mV
     - 3.62 mV at (124.52, 347.49), beside `clkbuf_leaf_7_clk_core`
   * - Power at the peak
     - 110.4 mW
     - 110.7 mW
   * - Setup, func, SS
     - +38.3 ps
     - +31.2 ps
   * - Hold, FF
     - +5.2 ps
     - +5.1 ps
   * - Setup, shift, SS
     - +6.15 ns
     - +6.13 ns
   * - Worst clock slew, TT (limit 60 ps)
     - 50.3 ps
     - 53.4 ps
   * - Port skew of `clk_core`, SS (limit 44.4 ps)
     - 15.4 ps
     - 20.8 ps
   * - Pins over their slew or capacitance limit
     - 0
     - 0

The drops come from the power and drop runs, the rest from the slack, clock and electrical runs. Each check passed in every run. The rebuilt top's global routing ended without overflow, and the router and the ECO left no violation. The congestion report lists 21 gcell edges over the adjusted capacity, as before, with 7 of them between x = 108 and 111 um against 2.

Notes and what was not run
--------------------------

The rebuild ran at 4 threads and the release at 8. The layout tool's results depend on the thread count, so the placement and clock trees differ from the release for that reason as well. No layout without the change was built at 4 threads, so the loss of 7.1 ps of setup and the 3.1 ps rise of the clock slew cannot be split between the two causes. The worst setup path now ends at `u_collector.partial13[1][29]`, a register in the strip beside `u_part1`, under which the pair's stacks now stand.

The first `make synthesis-top top NUM_CORES=4` reached the top's views and then started the partition's flow, because the top's extraction named the partition's LEF as a prerequisite and the partition's stamps hold the thread count. It was stopped before the partition's detailed routing. The partition's final DEF, GDS and views kept their dates from before, and the runs above used them. The rule no longer names the LEF.

The report of each run on the release layout gives the hash of the rebuilt `final.def` among its inputs, because the rebuild replaced that file while those runs were still going. They had read the layout and extracted it before that, and their drops and slack equal the release's figures.

Not run: a whole sign-off of either level, the top's drc, lvs, routing and grid checks, the partition's drop, and the project's drop check of both levels added (it needs the partition's ir run). The drop was measured at the power corner alone.

The pair is drawn with `-number_of_straps 2`, which gives a second pair 12.96 um east of the first (122.18 and 122.37 um), 1.4 um from the spine's own pair. That is unchanged here.
