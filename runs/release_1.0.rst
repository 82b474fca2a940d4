Release 1.0
===========

Release 1.0 is commit 9345872. A clean clone of it was built and judged by one command, `make signoff`, which laid out both levels to GDS, ran the sign-off command on the partition and then on the top (each with `--record`), and ran the project's own checks. `signoff run --release` then judged each level on the same build with a folder of its own, and `make handoff` and `make test-own-checks` ran on it last. Later commits add this record, the README's figures and the documents, and move the timer session code of the flat timing and top Liberty checks into one module, after which both checks and `make test-own-checks` were run again on this build (see "Own checks"). Commit ccbc744 writes the two levels' extraction recipe once; rebuilt with it, both extractions differ from this build's only in their date line, and the views are byte-identical to those committed.

The partition's layout is the one that the first closure judged (the same `final.def`). Its views are not: they are now timed on parasitics extracted as sign-off extracts them, so the top was laid out again on them, and its two history memories hang on different clock leaves (run record "Top Liberty view against flat timing").

Times
-----

`make signoff` started at 01:19:46 and ended at 03:08:36 (6,530 s) with exit 0: both levels end OPEN, which is not a failure of the command, and every own check passed.

.. list-table::
   :header-rows: 1

   * - Step
     - End
   * - Partition, synthesis to GDS and views
     - 01:21
   * - Partition whole run (`-j 4`)
     - 01:41
   * - Top, synthesis to GDS and views
     - 01:44
   * - Top whole run (`-j 5`)
     - 02:41
   * - Own checks
     - 03:08

Partition
---------

The whole run passed every check but the all-module mutant bar, which stays open as a tool row. Each of the six survivors' proofs ended at the command's limit of 8 time frames.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1096 s
   OPEN  mutants      1 of 2 items passed, 1202 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tracker_part (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The release run (02:30 to 02:54), where nothing may be open and the partition testbench does not count, failed on the same item and nothing else. The partition's own testbench alone caught 17 of the 20 control mutants. Its record check compared the figures with those that the whole run had just written:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1428 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tracker_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Top
---

.. code-block:: text

   PASS  slack        48 of 48 items passed, 357 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  clocks       16 of 16 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 3288 s
   PASS  drc          3 of 3 items passed, 3425 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tracker_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

The top's release run (02:45 to 03:45, beside the partition's release run and the own checks) failed on its levels check alone, with every other check passing and the record check comparing 20 figures with those of the whole run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 3568 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tracker_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure's release (layouts of commit 486b1f9)
     - Release 1.0
   * - Partition setup, SS, func
     - +13.5 ps
     - +13.5 ps
   * - Partition hold, FF
     - +10.7 ps
     - +10.7 ps
   * - Partition drop at the peak, VDD / VSS
     - 0.77% / 0.77%
     - 0.77% / 0.77% (limit 0.8%)
   * - Partition power at the peak
     - 26.4 mW
     - 26.4 mW
   * - Top setup, SS, func
     - +44.1 ps
     - +38.3 ps
   * - Top hold, FF
     - +3.4 ps
     - +5.2 ps
   * - Top shift setup, SS
     - +6.17 ns
     - +6.15 ns
   * - Top power with the partitions
     - 110.6 mW
     - 110.4 mW
   * - Top drop at the peak, VDD / VSS
     - 0.86% / 0.91%
     - 0.94% / 1.22% (limit 1.6%)
   * - Top placed cells, utilization
     - 46,668, 77%
     - 46,820, 76.9%
   * - Top hold buffers
     - 578
     - 439
   * - Top worst clock slew, TT (limit 60 ps)
     - 34.9 ps
     - 50.3 ps
   * - Top mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Top coverage, lines and branches
     - 99.8%, 98.4%
     - 99.8%, 98.4%

The first column is the release build of the earlier history (commit ee214c7, whose layouts commit 486b1f9 builds). The top's drop rose on VSS to 1.22%, at a clock leaf buffer in the spine beside the south edge of `u_part2` (8.57 mV at `clkbuf_leaf_51__06686_`, 110.16, 321.84 um), a leaf buffer of one of the top's gated clocks on a row next to the channel. It is within its limit, and its cause was not looked into further. The hold buffers are the instances that the router's hold repair named, counted in the final netlist.

Own checks
----------

.. code-block:: text

   PASS fourstate: 4 runs, no unknown control output after reset
   PASS scan: tracker_part, 8 chains shift
   PASS scan: tracker_top, 40 chains shift
   PASS vt: SLVT share at most 32% (tracker_part 15.89%, tracker_top 18.70%, total 16.51%)
   PASS ir: worst rail VSS 2.495% at 1.25 x the workload's power, both levels added (limit 3%)
   PASS idle power: idle standard-cell power is 5.4% of the sustained (limit 15%)
   PASS flat timing: worst slack 5.2 ps (hold func/FF), clocks propagated
   PASS top liberty: no port arc of the view is faster than the flat run at SS, FF (tolerance 0.5 ps)
   PASS check-own: every own check passed

The drop check's sums are 2.127% on VDD and 2.495% on VSS at 1.25 times the peak. The idle check read 1.498 mW for the top's own cells over the sustained window against sign-off's 1.527 mW (-1.9%), and 16.118 mW for `u_part0` against 16.159 mW (-0.3%). Idle, the top's own cells draw 1.129 mW (75.4%), 0.859 mW of it in their clock network, and each partition 0.612 mW (3.8%). Flat timing gave setup +13.5 ps (func, SS), hold +5.2 ps (func, FF) and shift setup +6,150.8 ps, the worst paths of the levels alone. The top Liberty check's tightest margins were -0.50 ps (SS) and -0.03 ps (FF), both at `scan_out[32]`, over 2,080 ports at each corner. After the timer session code of these two checks moved into `checks/sta_sessions.py`, both checks and `make test-own-checks` ran again on this build, with the sign-off runs of this build as inputs, and printed the same tables and verdict lines.

Hand-off
--------

`make handoff` then wrote the package into `build/handoff/` on the same build, rebuilding no layout: 26 files with a SHA-256 list. The power of each level and rail (`power.csv`, at 0.7 V):

.. code-block:: text

   level,rail,window,power_mw,current_ma,source
   tracker_part,VDD,peak,26.396,37.708,sign-off power_mw over the sustained window
   tracker_part,VDD,idle,1.515,2.164,idle power check over the idle window
   tracker_top,VDD,peak,110.368,157.668,sign-off power_mw over the sustained window
   tracker_top,VDD,idle,13.502,19.289,idle power check over the idle window

VSS carries the same figures. The three SPEF files of each level are one extraction, so their checksums are equal. Checksums of the layouts, netlists and parasitics that are not committed:

.. code-block:: text

   8e91f91e04d29cc4a72d714e6254bd7dec9ba9abf69091054a9714bcbda70f47  tracker_part/tracker_part.gds
   2be5353ab1d1a3b3eb63fa2f91d1903981e99b6a37fd86c77f074241123aa883  tracker_part/tracker_part.v
   33cd889a598fdd57b441a1db5ba0d5eb22676c94436d97593b2fb35ebae3468b  tracker_part/tracker_part_fast.spef
   33cd889a598fdd57b441a1db5ba0d5eb22676c94436d97593b2fb35ebae3468b  tracker_part/tracker_part_slow.spef
   33cd889a598fdd57b441a1db5ba0d5eb22676c94436d97593b2fb35ebae3468b  tracker_part/tracker_part_typical.spef
   4fe42856e60ac664a6c5046cecef1d81b0712c214b770d744dccf30586e4150d  tracker_top/tracker_top.gds
   74806a992c9cc864b11dfc79a8b300866c04ff7b9907bd33be3ec555621c2c20  tracker_top/tracker_top.v
   8d5f2171556a7eed56a9cbd8d7f7c792771372bc0920a06f2446b5b81196afb6  tracker_top/tracker_top_fast.spef
   8d5f2171556a7eed56a9cbd8d7f7c792771372bc0920a06f2446b5b81196afb6  tracker_top/tracker_top_slow.spef
   8d5f2171556a7eed56a9cbd8d7f7c792771372bc0920a06f2446b5b81196afb6  tracker_top/tracker_top_typical.spef

The committed views in `views/` equal the package's: the rebuilt check of both whole runs passed (7 of 7 items each).

`make test-own-checks` then ran on the same build and ended "PASS test-own-checks: every check failed on its bad input". Among them, the top Liberty check on a copy of the slow view whose 2,736 delay tables are 100 ps faster:

.. code-block:: text

   FAIL top liberty: 678 port arcs of the view are faster than the flat run (tolerance 0.5 ps)
   FAIL flat timing: worst slack -520.8 ps (setup func/SS), clocks propagated
   FAIL ir: worst rail VDD 3.250% at 1.25 x the workload's power, both levels added (limit 3%)
   FAIL idle power: idle standard-cell power is 100.0% of the sustained (limit 15%)
   PASS test-own-checks: every check failed on its bad input

Continuous integration
----------------------

`.ci/run` from a clean clone of commit 9345872, with HOME an empty folder, ended "ci: every step passed" in 812 s, beside the top's whole run of this build. From a clean clone of commit 82a8d85, which adds the records and the shared session module of the flat checks, it passed again in 882 s with nothing else running, and from one of commit f703f25, after the extraction recipe became one make function, in 853 s.

Against the README
------------------

Every figure of the README's target table was read from these runs: the partition's and the top's `report.json` (slack, drop, power, cells, coverage, mutants), and the own checks' output above. The README's drop at 1.25 times the peak on VDD (2.13%) is the drop check's sum for VDD, which it prints beside the worst rail.

Not run
-------

`make handoff` ran on this build after `make signoff`, not from a separate clean checkout. Hold through the top's Liberty view was not compared with flat timing.
