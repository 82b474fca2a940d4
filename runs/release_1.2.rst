Release 1.2
===========

Release 1.2 is commit b9e19ed, the second revision of the layout, on the same RTL, limits, outlines and
testbench as releases 1.0 and 1.1. A clean clone of it was built and judged by one command, `make signoff`,
which laid out both levels to GDS, ran the sign-off command on each with `--record` and ran the project's own
checks. `signoff run --release` then judged each level on the same build in a folder of its own, and
`make handoff` and `make test-own-checks` ran on it last. Later commits add this record, the README's figures
and the documents.

The figures for release 1.1 come from its run record, and where that record has none, from its build, kept
aside and timed again with the scripts named below. Hold buffers are counted by `flow/hold_classes.py` on the
final netlists.

Times
-----

`make signoff` started at 01:01:33 and ended at 02:53:47 (6,734 s) with exit 0, beside `.ci/run` of the same
commit and the partition's release run. A first start from commit 6b5c7ad was stopped in its partition run,
since that commit still held release 1.1's views and the rebuilt check failed on them; the views of commit
b9e19ed come from a candidate build of the same flow, which the rebuilt checks of both whole runs found equal
to the release build's (7 of 7 items each).

.. list-table::
   :header-rows: 1

   * - Step
     - End
   * - Partition, synthesis to GDS and views
     - 01:07
   * - Partition whole run (`-j 4`)
     - 01:29
   * - Top, synthesis to GDS and views
     - 01:37
   * - Top whole run (`-j 5`)
     - 02:28
   * - Own checks
     - 02:54


Partition
---------

The whole run passed every check but the all-module mutant bar, which stays open as a tool row, as in
releases 1.0 and 1.1. Its six survivors were proved again, each ending at the limit of 8 time frames.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 734 s
           drop/VDD 0.70757 % (at most 0.8), 4.95 mV at _66849_ (30.105, 39.69)
           drop/VSS 0.60614 % (at most 0.8), 4.24 mV at clkbuf_leaf_4__06532_ (63.882, 32.94)
   PASS  clocks       10 of 10 items passed, 1071 s
   PASS  gatesim      24 of 24 items passed, 1099 s
   OPEN  mutants      1 of 2 items passed, 1219 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN tracker_part (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +17.6 ps (SS), hold +13.3 ps (FF, both modes), shift setup +6.31 ns, power
25.81 mW (10.24 mW of it the memories, 2.93 mW the clock), 39,638 placed cells at 60.5%, port skew 35.1 ps
against 44.4 ps, clock slew 33.0 ps. The release run (01:29 to 01:49, beside the top's flow and whole run),
where nothing may be open and the partition testbench does not count, failed on the same item and nothing
else, and the partition's own testbench alone caught 17 of the 20 control mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1184 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tracker_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults


Top
---

The whole run passed every check but levels, which waits on the partition's PASS.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1396 s
   PASS  ir           2 of 2 items passed, 1678 s
           drop/VDD 0.84171 % (at most 1.6), 5.89 mV at u_part0 (57.78, 75.051)
           drop/VSS 0.88729 % (at most 1.6), 6.21 mV at u_part2 (57.78, 394.347)
   PASS  drc          3 of 3 items passed, 2978 s
   PASS  mutants      2 of 2 items passed, 2992 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN tracker_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

Its figures: setup +42.2 ps (SS), hold +5.4 ps (FF, both modes), shift setup +6.15 ns, power 108.2 mW with
the partitions, 46,951 placed cells at 76.9%, clock slew 35.7 ps at TT, port skew 35.0 ps, mutants 28 of 30
and 17 of 20, coverage 99.8% and 98.4%.

The top's release run (02:32 to 03:20, beside the own checks, `make handoff`, `make test-own-checks` and the
pictures) failed on its levels check alone, with every other check passing and the record check comparing
20 figures with those of the whole run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2790 s
   PASS  mutants      2 of 2 items passed, 2870 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tracker_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults



1. The partitions' insertion delays
-----------------------------------

The top balanced each partition's clock pin against 239 ps (SS) and 137 ps (FF) from the pin to the
partition's mean register arrival, typed into `flow/tracker_top.mk` from flat timing of an earlier candidate.
The partition's own figure at the slews that the pins see was 245 and 141 ps, so the balance left the
partitions' registers about 6 ps late at SS, which flat timing showed as +6.8 and +7.3 ps.

The partition's view stage now writes, in each corner's session and on the routed partition's extraction,
the mean register arrival from `clk_core` for pin slews of 0 to 40 ps (`tracker_part_CORNER.insertion`).
The top reads the slow and fast tables, interpolates them at each pin's slew (about 12 ps at SS and 7 ps at
FF) and stops when a table is missing. The global-route and ECO stages hash both tables, so a new partition
build reruns the balance. With the right targets, the 21 ps steps of the clock buffers still left a pin up
to 7.2 ps off, so the trim after them tries every size of each balancing buffer in all three threshold
voltages, nearest the pin first and in two passes. A faster flavor takes off more delay at the slow corner
than at the fast one, which moves the corners apart where a size moves them together.

The balance of the release build, from its ECO log (target is the top's mean register arrival less the
partition's insertion at the pin's slew):

.. code-block:: text

   BALANCE balanced u_part0/clk_core slow: 236.2 ps against 235.4 ps (insertion 245.9 ps)
   BALANCE balanced u_part0/clk_core fast: 144.9 ps against 144.5 ps (insertion 141.5 ps)
   BALANCE balanced u_part1/clk_core slow: 237.7 ps against 235.4 ps (insertion 245.9 ps)
   BALANCE balanced u_part1/clk_core fast: 142.3 ps against 144.5 ps (insertion 141.5 ps)
   BALANCE balanced u_part2/clk_core slow: 239.8 ps against 234.8 ps (insertion 246.4 ps)
   BALANCE balanced u_part2/clk_core fast: 140.7 ps against 144.7 ps (insertion 141.3 ps)
   BALANCE balanced u_part3/clk_core slow: 235.8 ps against 235.2 ps (insertion 246.1 ps)
   BALANCE balanced u_part3/clk_core fast: 143.9 ps against 144.6 ps (insertion 141.4 ps)

.. list-table::
   :header-rows: 1

   * - Partitions' registers against the top's mean arrival
     - Release 1.1
     - Release 1.2
   * - Insertion delays in the top's settings
     - 239 / 137 ps, typed by hand
     - none, read from the partition's build
   * - Worst pin against its target after the balance (ECO's own timing)
     - 7.2 ps
     - 5.0 ps (`u_part2`, SS)
   * - Flat timing, SS
     - -2.2 to +7.3 ps (+0.1 to +9.6 ps with the nets across the pins joined)
     - +0.5 to +4.9 ps
   * - Flat timing, FF
     - -3.9 to 0.0 ps
     - -4.1 to +0.4 ps

The release 1.1 figures in the first reading come from its release record, whose flat check lost the
partition's wire behind each clock pin; the second is the stitched check run by hand on release 1.1's build.


2. Hold through the partition's views
-------------------------------------

The top's ECO repaired hold to 14 ps at every endpoint because flat timing had read one path from a top scan
port into a partition's chain 8.4 ps worse than the view. `make check-view-timing` (checks notes, "Partition
views") now compares the two at every input pin group of the four partitions, in both modes, hold at FF and
setup at SS. On release 1.1's layouts it found:

- the views carry the constraints' derates (the view's hold arc at `scan_in[7]` equals the partition's own
  margin with the derates, 89.00 against 89.01 ps, and 77.60 ps without them),
- at the pins that the top's registers drive (Jones matrix, configuration, reset) and at the observation
  inputs, the view and flat timing agree within 0.12 ps,
- at the scan inputs the view reads hold up to 3.6 ps better than flat timing, because it gives the
  partition's wire behind the pin to the top's driver as a lumped load (up to 4.9 ps at one pin),
- the 8.4 ps and the larger gaps of the earlier comparison came from the flat timing check itself, which
  lost the partition's wire behind every pin and counted the top's port budgets from a partition's register.

The top's hold margin is therefore 5 ps, with 4 ps more asked at the partitions' pins alone, as clock
uncertainty on their clock pins (`TOP_PARTITION_HOLD_MARGIN`). The hold repair on the global routes, which
ran with both corners loaded, is gone; it had padded 460 observation paths whose routed hold slack at the
fast corner was 50 ps or more.

.. list-table::
   :header-rows: 1

   * - Hold through the view minus flat, at FF, largest of the four partitions
     - Release 1.1, func / shift
     - Release 1.2, func / shift
   * - obs
     - 0.04 / 0.04 ps
     - 0.08 / 0.09 ps
   * - jones
     - 0.04 / 0.04 ps
     - 0.05 / 0.05 ps
   * - configuration
     - 0.04 / 0.04 ps
     - 0.06 / 0.06 ps
   * - scan (`scan_in`)
     - 3.59 / 3.59 ps
     - 1.28 / 1.28 ps (5.26 ps at `u_part0/scan_in[6]`)
   * - reset
     - 0.03 / 0.03 ps
     - 0.04 / 0.04 ps
   * - scan enable
     - held by case analysis
     - held by case analysis

The top's hold buffers by class, counted on the final netlists:

.. list-table::
   :header-rows: 1

   * - Class (driver to load)
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Register to scan input (the top's own chain links)
     -
     - 452
     - 46
   * - Register to logic
     -
     - 30
     - 36
   * - Logic to register
     -
     - 21
     - 11
   * - Logic to logic
     -
     - 130
     - 8
   * - Logic to scan input
     -
     - 0
     - 4
   * - Input port to logic (observation ports into the partitions)
     -
     - 82
     - 0
   * - Input port to scan input
     -
     - 3
     - 2
   * - All
     - 439
     - 718
     - 107

Release 1.0's record gives its total only.


3. The top's setup
------------------

Release 1.1's worst path ran from `obs3_data[321]` into `u_part3` (+6.2 ps in the top's own timing, SS):

.. list-table::
   :header-rows: 1

   * - Segment
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - Input port delay, from the reference register's clock
     - 380.0
     - 380.0
   * - Port and its driving cell
     - 4.2
     - 2.6
   * - Input buffer (BUFx2)
     - 58.0
     - 31.0
   * - Hold buffer (HB1xp67) and its wire
     - 159.3
     - none
   * - Wire to the partition's pin
     - 7.7
     - 0.2
   * - Top's side, port to pin
     - 229.2
     - 33.8
   * - Slack at the pin, through the view
     - +6.2
     - +231.3

The hold buffer was put in by the global route's hold repair with both corners loaded, before the ECO
balanced the partitions' clock pins; routed and balanced, that path's hold slack at the fast corner was
about 100 ps with the buffer in it. Without hold repair on the global routes, no observation path into a
partition takes a hold buffer in release 1.2. The partition's own input budget for these ports is 420 ps
from its mean arrival, and the top delivers the data 380 ps plus its side of the path after its own mean,
so with the pins balanced the budgets leave the top 40 ps for port, buffers and wire; it used 229 ps in
release 1.1 and 34 ps now. The top's worst setup path is now inside the top (`u_tracker`, item 4).


4. The flow's timing against sign-off's
---------------------------------------

Sign-off times each corner in a session of its own, and counts each port budget from the register nearest
the mean clock arrival at that corner, with the wires known. The flow's ECOs had both corners loaded and
read the constraints before the wires. Both levels' ECOs now run the steps of `ECO_STEPS` and
`TOP_ECO_STEPS`, one corner a session, and the partition's reads its constraints again once its extraction is
in (the top's stages did so already). In its first step at FF the partition's ECO then found the `scan_en`
path into `u_error` that sign-off had read at +11.4 ps on the candidate built before that change, and padded
it.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Release 1.1, flow / sign-off
     - Release 1.2, flow / sign-off
   * - Partition setup, SS
     - +17.5 / +17.2
     - +18.0 / +17.6
   * - Partition hold, FF
     - +13.8 / +9.4
     - +14.1 / +13.3
   * - Top setup, SS
     - +6.1 / +6.1
     - +34.3 / +42.2
   * - Top hold, FF
     - +14.0 / +14.0
     - +5.1 / +5.4

The flow's figures are those of the last session of each side: the partition's report at SS and its last
hold step at FF, the top's reports at each corner. The partition and the top's hold agree within 1 ps. The
top's setup does not: on its worst path (`u_tracker.newton[3][2]` to `u_tracker.scaled_bottom[3][19]`) the
layout tool's delay calculation gives the OA332x1 at `_49609_` 70.9 ps where sign-off gives 63.8 ps, at the
same input slew (57.0 ps) and load (1.9 fF). The layout tool's report of that arc adds 7.27 ps for several
inputs of the gate switching at once, which sign-off's timer does not model (the tools' notes in
`tools/README.rst` give the excerpt). The rest of the path agrees within 1 ps. The flow is pessimistic there,
so setup is safe, but the 1 ps target is missed at the top. Two of the tool's settings that aim its timing at
sign-off left the flow's figure unchanged in a session on the release database; no other setting was tried.


5. The partition's SLVT share
-----------------------------

The run record "SLVT recovery" traces the rise: synthesis and placement were the same in both releases, and
a setup repair on the global routes, set off by 14 internal paths (the products of `u_stokes` and two
accumulator reads) at +7.5 ps, resized 7,221 cells of the whole netlist, 1,751 of them to SLVT. No path of
the early-clocked capture registers needed them. The ECO's setup session now gives back SLVT cells whose
paths keep 20 ps of setup slack (or the worst slack where that is lower) and whose hold keeps its margin.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - SLVT cells, own check (share of cells)
     - 15.9%
     - 19.8%
     - 8.6% (3,394 SLVT cells of 41,530 in the netlist)
   * - SLVT cells swapped by the ECO
     -
     -
     - 4,652 of 8,055
   * - Setup, sign-off SS
     - +13.5 ps
     - +17.2 ps
     - +17.6 ps

The ECO printed:

.. code-block:: text

   VT: 4652 of 8055 SLVT cells swapped to LVT at margins of 18.0 ps (setup) and 14.0 ps (hold), kept for slack 1915, port 1015, clock 473, dont_touch 0, twin 0
   VT: setup 18.0 to 18.0 ps, hold 15.5 to 17.5 ps, 0 swaps taken back near the worst paths, 17.4 s

The cells kept for slack lie on paths with less than 20 ps of setup slack, on the products of `u_stokes`,
the tap memory's and accumulators' reads and the lanes' products; those on port paths are kept so that the
partition's views keep their arcs, and the scan registers because their clock pins are on the tree
(`reports/11_eco.vt.rpt` of the build lists each with its worst path).


6. Repository
-------------

The routed pictures of both levels draw each memory's outline and name above the wires
(`flow/picture_blocks.tcl`), and the top's picture in the README shows its two history memories. The top's
ECO opens, legalizes, routes and extracts through one procedure (`route_changes` in `flow/top_load.tcl`), and
`pin_delay_buffers` stops on an empty cell pattern.

Own checks
----------

.. code-block:: text

   PASS fourstate: 4 runs, no unknown control output after reset
   PASS scan: tracker_part, 8 chains shift
   PASS scan: tracker_top, 40 chains shift
   PASS vt: SLVT share at most 32% (tracker_part 8.59%, tracker_top 18.02%, total 10.74%)
   PASS ir: worst rail VDD 1.937% at 1.25 x the workload's power, both levels added (limit 3%)
   PASS idle power: idle standard-cell power is 5.1% of the sustained (limit 15%)
   PASS flat timing: worst slack 5.4 ps (hold func/FF), clocks propagated
   PASS view timing: every group's view slack within the margin of flat (hold 4 ps at FF, setup 5 ps at SS, modes func, shift)
   PASS top liberty: no port arc of the view is faster than the flat run at SS, FF (tolerance 0.5 ps)
   PASS check-own: every own check passed

The drop check's sums are 1.937% on VDD and 1.867% on VSS at 1.25 times the peak. Flat timing, on both
levels' parasitics stitched into one SPEF (3,360 partition pins joined, no driver with a load without
parasitics), gave setup +17.6 ps (func, SS), hold +5.4 ps (func and shift, FF), and the clock arrivals of
item 1. The idle check read 1.646 mW for the top's own cells over the sustained window against sign-off's
1.674 mW (-1.7%), and 15.523 mW for `u_part0` against 15.568 mW (-0.3%); idle, the top's own cells draw
1.276 mW (77.5%) and each partition 0.495 mW (3.2%). The top Liberty check's tightest margins were 0.00 ps
at `scan_en` (SS) and -0.06 ps at `ahb_hrdata[5]` (FF). The view timing check's figures are in item 2.

`make test-own-checks` then ran on this build and ended "PASS test-own-checks: every check failed on its bad
input", the flat timing check among them on its short period (-371.3 ps), its partition SPEF cut short and its
missing clock net, the view timing check on a fast view with hold checks 30 ps looser, and the top Liberty
check on a view with faster output arcs (682 port arcs faster).



Hand-off
--------

`make handoff` then wrote the package into `build/handoff/` on the same build, rebuilding no layout: 22 files
with a SHA-256 list. The power of each level and rail (`power.csv`, at 0.7 V; VSS carries the same figures):

.. code-block:: text

   level,rail,window,power_mw,current_ma,source
   tracker_part,VDD,peak,25.807,36.867,sign-off power_mw over the sustained window
   tracker_part,VDD,idle,1.398,1.996,idle power check over the idle window
   tracker_top,VDD,peak,108.161,154.515,sign-off power_mw over the sustained window
   tracker_top,VDD,idle,13.181,18.830,idle power check over the idle window

Checksums of the layouts, netlists and parasitics that are not committed:

.. code-block:: text

   c69e7abf320b8a679c28844e00900aa1bde695072d59d353f8e883aacbc777fa  tracker_part/tracker_part.gds
   b12ca894518297e9e8bb144e0cc646d1fe11552726f84a16c31c29d5f6805634  tracker_part/tracker_part.spef
   e432d49d174cb16e3d9bb6915bc403baf082b077914c478f365a81ed5e5a6c7b  tracker_part/tracker_part.v
   d0bac7c4673700da9dc98bae7587299d46ed3c12de65df2f3bc97788ea20d3ad  tracker_top/tracker_top.gds
   a5c4ccd23dbf2117600e3ec10e07e544301a441a4bd1dd01716dfa9fd68d0c1f  tracker_top/tracker_top.spef
   b7d3209e3c195f0ff911e2f07742cb3b1f402eddd0c09dd964fd62877db1f2d4  tracker_top/tracker_top.v

The committed views in `views/` equal the package's: the rebuilt check of both whole runs passed (7 of 7
items each). `make pictures` and `make ir-pictures` then drew the routed layouts and the drop maps in
`doc/images/` from the same build.


Continuous integration
----------------------

`.ci/run` from a clean clone of the release commit b9e19ed, with HOME an empty folder, ended "ci: every step
passed" in 775 s, beside the release build's partition run.


Not run
-------

- The top's flow against sign-off for setup (item 4): the gap stays, with its cause named, and no further
  setting of the layout tool was tried.
- The partition's ECO hold margin (14 ps) was not studied again with the stitched flat timing, which may
  need less and would take fewer hold buffers.
- The view timing check judges each group's worst slack; single pins stand up to 5.3 ps apart at the scan
  inputs, and TT is not compared.
- `make handoff` ran on this build after `make signoff`, not from a separate clean checkout.
- The top's release run, `make handoff` and `make test-own-checks` ran beside one another on this build.

