Release 1.0
===========

The layouts of release 1.0 are those of commit ee214c7. A clean clone of it was built and judged by one command, `make signoff`, which laid out both levels to GDS, ran the sign-off command on the partition and then on the top (each with `--record`), and ran the project's own checks. Beside it, `signoff run --release` judged each level on the same build with a folder of its own. The layouts of the clean build are byte-identical to those of the closure runs (same `final.def` at both levels), and later commits change only documents, run records, tool notes and the idle check's simulator, so the figures below are those of the README. Release 1.0 is the commit whose README carries the section "Release 1.0".

Partition
---------

The whole run passed every check but the all-module mutant bar, which stays open as a tool row (24 of 30 against 26; the project's own proof shows the six survivors equivalent at the partition's ports).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 450 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   OPEN  mutants      1 of 2 items passed, 1311 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tracker_part (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The release run, where nothing may be open and the partition testbench does not count, failed on the same item and nothing else. Its record check compared the figures with those that the whole run had just written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tracker_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure, partition
     - First full pass (commit 905c732)
     - Release 1.0
   * - Setup, SS, func
     - +21.1 ps
     - +13.5 ps
   * - Hold, FF
     - +13.5 ps
     - +10.7 ps
   * - Shift setup, SS
     - +6.31 ns
     - +6.33 ns
   * - Power (window)
     - 34.3 mW (whole run, memories at their views' tables and the estimates)
     - 26.4 mW (peak window, memories at the estimates)
   * - Drop at that power
     - 0.73% / 0.62%
     - 0.77% / 0.77% (limit 0.8%)
   * - Placed cells
     - 42,609
     - 40,751
   * - Utilization
     - 62.1%
     - 61.0%
   * - Mutants, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%

Times
-----

`make signoff` started at 21:22 and ended at 23:08 (6,347 s), with exit 2 because two of the own checks failed (below).

.. list-table::
   :header-rows: 1

   * - Step
     - End
   * - Partition, synthesis to GDS and views
     - 21:24
   * - Partition whole run (`-j 4`)
     - 21:47
   * - Top, synthesis to GDS and views
     - 21:49
   * - Top whole run (`-j 5`, beside both release runs)
     - 22:47
   * - Own checks
     - 23:08

Top
---

.. code-block:: text

   PASS  slack        48 of 48 items passed, 501 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 3441 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN tracker_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

The top's release run was started beside its whole run and was killed by the kernel at 21:59, when the two top runs, the partition's release run and the continuous integration run together ran out of memory (47 GB). It was started again at 22:51, alone beside the own checks, and ended at 23:43 on its levels check alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3035 s
   PASS  drc          3 of 3 items passed, 3099 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tracker_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure, top
     - First full pass (commit 905c732)
     - Release 1.0
   * - Setup, SS, func
     - +44.9 ps
     - +44.1 ps
   * - Hold, FF
     - +8.3 ps
     - +3.4 ps
   * - Shift setup, SS
     - +6.15 ns
     - +6.17 ns
   * - Power with the partitions
     - 150.7 mW (whole run)
     - 110.6 mW (peak window)
   * - Drop at that power, VDD / VSS
     - 1.14% / 1.20%
     - 0.86% / 0.91% (limit 1.6%)
   * - Synthesized cells
     - 38,387
     - 38,300
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 98.4%

Own checks
----------

.. code-block:: text

   PASS fourstate: 4 runs, no unknown control output after reset
   PASS scan: tracker_part, 8 chains shift
   PASS scan: tracker_top, 40 chains shift
   PASS vt: SLVT share at most 32% (tracker_part 15.89%, tracker_top 17.64%, total 16.28%)
   PASS ir: worst rail VSS 2.098% at 1.25 x the workload's power, both levels added (limit 3%)
   PASS flat timing: worst slack 3.4 ps (hold func/FF), clocks propagated
   FAIL top liberty: 284 port arcs of the view are faster than the flat run (tolerance 0.5 ps)
   FAIL check-own: check-idle-power check-top-liberty

Flat timing gave setup +13.5 ps (func, SS), hold +3.4 ps (func, FF) and shift setup +6,168 ps, the same worst paths as the levels alone. The top Liberty check stays open (`top-liberty` in the pending file).

The idle check did not run: the simulator stopped with an internal fault (`V3Localize.cpp:210: AstVarRef not under function`) while building the gate-level workload of the gated top. The tool settings now build that workload with another simulator (tools/), and the check was run again on the same build after the release run:

.. code-block:: text

   level         sustained mW    idle mW  idle share
   tracker_top          1.696      1.332       78.5%
   u_part0             16.118      0.612        3.8%
   total               66.218      3.781        5.7%
   sign-off u_part0: 16.159 mW of standard cells in its window, here 16.118 mW (-0.3%)
   sign-off tracker_top: 1.726 mW of standard cells in its window, here 1.696 mW (-1.7%)
   PASS idle power: idle standard-cell power is 5.7% of the sustained (limit 15%)

Hand-off
--------

`make handoff` then wrote the package into `build/handoff/` on the same build, rebuilding nothing (the clone at commit 6115983, whose layouts and views are those of ee214c7): 26 files with a SHA-256 list. The power of each level and rail (`power.csv`, at 0.7 V):

.. code-block:: text

   level,rail,window,power_mw,current_ma,source
   tracker_part,VDD,peak,26.396,37.708,sign-off power_mw over the sustained window
   tracker_part,VDD,idle,1.515,2.164,idle power check over the idle window
   tracker_top,VDD,peak,110.567,157.953,sign-off power_mw over the sustained window
   tracker_top,VDD,idle,13.706,19.580,idle power check over the idle window

VSS carries the same figures. Checksums of the layouts and netlists that are not committed:

.. code-block:: text

   58f4a3c7235674209fe17be803cfc980860e24c4d22101fc048c997cf757881e  tracker_part/tracker_part.gds
   2be5353ab1d1a3b3eb63fa2f91d1903981e99b6a37fd86c77f074241123aa883  tracker_part/tracker_part.v
   a7d408b41fc6132d994840eccbcfe220df0321413d8f4f8a17d7a21d92af66c3  tracker_part/tracker_part_fast.spef
   d62913f87b2b18b18b8a2d329cd5a4b3dca0b6af11cef28bec9c06d6032c3886  tracker_part/tracker_part_slow.spef
   6e28c20d2e232469251dbc296227af12a337af347c9f7f162565e9e1c0499537  tracker_part/tracker_part_typical.spef
   c0031fa64b1dc3f711b888cb683546ec7ac591f06dab3c7fc477c2d3750b413a  tracker_top/tracker_top.gds
   898048512a4bf47cc0ceb41e2673a0fd370a653f2bd9d011167ec00955f12e4a  tracker_top/tracker_top.v
   afc430bd7076f251794f1c0064e4c66711180eb18c1c551055127085f58b9327  tracker_top/tracker_top_fast.spef
   6d4a9059045d4fbdc70fc040674125c80dd2a752c167a9dffe1bb5aba1981a12  tracker_top/tracker_top_slow.spef
   845a04ab94bef6c3013ff9bbc64621e20cf671eb2351a20b3ac60d23c1c1420e  tracker_top/tracker_top_typical.spef

The committed views in `views/` equal the package's: the rebuilt check of both whole runs passed (7 of 7 items each).

After the release run, `make test-own-checks` on the same build (commit 6115983, with the checks' libraries read from one shared script) ended "PASS test-own-checks: every check failed on its bad input", the drop check's new whole-run fixture included. Flat timing and the top Liberty check, run again there with that shared script, gave the same figures as in the release run.

Continuous integration
----------------------

`.ci/run` from a clean clone of commit b6db8fd (the release's layouts, with the idle check's new simulator), with HOME an empty folder, ended "ci: every step passed" in 834 s. From a clean clone of commit c2bdd51, which adds the records and the shared library script of the checks, it passed again in 664 s.

Against the README
------------------

Every figure of the README's target table was read from these runs: the partition's and top's `report.json` (slack, drop, power, cells, coverage, mutants), the own checks' output above, and the idle check's rerun. The README's drop at 1.25 times the peak (2.03% on VDD) is the drop check's sum for VDD, which it prints beside the worst rail.

Not run
-------

`make handoff` was run on this build after `make signoff` (see "Hand-off"), not from a separate clean checkout. `make signoff` did not run again on the commit that carries the README's release section; the design files of that commit are those of commit ee214c7.
