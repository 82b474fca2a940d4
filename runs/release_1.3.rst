Release 1.3
===========

Release 1.3 is commit b3ee512: both levels laid out again by the release flow from the frozen sources with
`eco/rotation_lock.patch` and `eco/release13_fixes.patch` applied to a copy in `build/source`, inside the frozen
outlines. A clean clone of it was built and judged by one command, `make signoff`, which laid out both levels to
GDS, ran the sign-off command on each with `--record` and ran the project's own checks. Later commits add this
record, the README's figures and the documents. `signoff run --release`, `make handoff` and
`make test-own-checks` were not run on this build.

Runs before the release build
-----------------------------

Each ran the flow of the commit named, in a development folder, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - 1
     - rotation lock patch only (partition as release 1.2)
     - Top to GDS: setup +25.7 ps (SS), hold +5.5 ps (FF) at the flow's last report. The lock needs no
       change of the flow.
   * - 2
     - with the tap updater's mend (8 new registers a partition)
     - Partition stopped at detailed routing: DRT-0073, no access point on all 505 pins of the tap memory.
       The floorplan sized the core from 54% of the synthesized area, so the die grew to 100.710 x
       150.120 um, above the frozen 15,024 um2, and the memory's pins left their tracks. Fix:
       `CORE_FROZEN` gives the frozen core (98.280 um, 546 rows).
   * - 3
     - as 2
     - Partition stopped at the clock tree: setup repair at detailed placement had removed the scan output
       buffers of chains 0 and 1, which the tree stage's restitch hangs the new last flop on. Fix: the
       buffers are do-not-touch from the stitch on, and the restitch clears the mark while it reconnects.
   * - 4
     - as 2
     - Partition to GDS: setup +10.3 ps (SS), hold +14.0 ps (FF) at the flow's last report.
   * - 5
     - both patches, before the transfer hold
     - Top to global route and into its ECO (stopped there once the hold was added): setup +44.8 ps at
       detailed route.
   * - 6
     - both patches, commit 1ab388d's layout
     - Both levels to GDS (top: setup +31.9 ps, hold +5.4 ps at the flow's report), then a whole sign-off run
       of each level side by side. The partition ended with 28 checks passed, mutants open on its `tool:`
       row and the record failing on the moved figures. The top ended with 28 passed, crossings failing
       and the record failing: the new clk_core reset, held by a counter, was no longer traced to the pin,
       so the toggle synchronizers' synchronous clear needed `gated_by` (commit f5d9a4d; a crossings run
       then passed 10 of 10). The top's power (5.14 mW) and drop were taken without the partition's
       outputs, which its run read before the partition's run had written them, and are not used.

Release build
-------------

`make signoff` started at 23:30:19 and ran to 01:58:54, exit 0 (148.6 minutes), on 2026-12-23/24, beside `.ci/run` of commit 0f30436
(which differs only in notes) for its first 18 minutes and beside the partition's release run for 40 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to GDS and views
     - to 23:35; the rebuilt check then found the views equal to those committed from run 6
   * - Partition whole run (`-j 4`, `--record`)
     - SIGNOFF OPEN, 28 passed, mutants open on the `tool:` row (24 of 30; control 18 of 20), 00:16
   * - Top, synthesis to GDS and views
     - to 00:23
   * - Top whole run (`-j 5`, `--record`)
     - SIGNOFF OPEN, 29 passed, levels open on the partition's row, about 01:25
   * - Own checks
     - every own check passed, 01:59
   * - Partition release run (`--release`, own folder)
     - SIGNOFF FAIL, 29 passed, failed: mutants (24 of 30 by the design's bench alone), 01:06

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, SS, func
     - +10.4 ps
     - +32.3 ps
   * - Hold, FF
     - +14.0 ps
     - +5.3 ps
   * - Shift setup, SS
     - +6.28 ns
     - +6.16 ns
   * - Cells synthesized / placed
     - 34,940 / 39,920
     - 39,232 / 47,958
   * - Power at the peak
     - 26.08 mW (memories 10.25 mW)
     - 109.48 mW with the partitions
   * - Drop at the peak, VDD / VSS
     - 0.654% / 0.713%
     - 0.851% / 0.897%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.8% / 98.8%
   * - Mutants, all / control
     - 24 of 30 / 18 of 20
     - 28 of 30 / 16 of 20
   * - Clock slew, TT
     - 31.0 ps
     - 34.2 ps

The partition's six survivors are release 1.2's (1, 10, 11, 19, 20 and 22), each proof log again at its 8-frame
limit. `make check-mutant-proof` on the patched copy (run in the development build, 3 jobs) proved all six
equivalent and gave counterexamples for its four controls (15 of 15 as expected). The top's survivors are 14
(`u_ahb.u_loss_sync.sync` inverted) and 32 (a clock-gate clock pin inverted).

Against release 1.2, the partition lost 7.2 ps of setup slack (+17.6 to +10.4 ps) and its VSS drop rose from
0.61% to 0.71% (limit 0.8%), with a layout that moved with the netlist: the pin placer put 860 of 874 pins
elsewhere within their regions. The top's SLVT share rose from 18.0% to 28.8% (limit 32% over the whole
design, 11.8% in all), with the lock detector and the history's slots added to the spine. Neither was
investigated further in this release.

Own checks on the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (patched RTL)
     - 4 runs, no unknown control output
   * - Scan shift
     - 8 partition chains and 40 top chains shift
   * - SLVT share
     - partition 6.69%, top 28.79%, 11.80% in all (limit 32%)
   * - Drop of both levels at 1.25 x the peak
     - VDD 1.881%, VSS 2.012% (limit 3%)
   * - Idle power
     - 5.4% of the sustained (3.498 of 65.098 mW); partitions 3.1%, top's own cells 81.9%
   * - Flat timing
     - setup +10.4 ps (func, SS), hold +5.3 ps (func, FF) and +3.6 ps (shift, FF)
   * - Partition views against flat
     - within 4 ps (hold, FF) and 5 ps (setup, SS) at every input pin group; setup within 0.11 ps
   * - Top Liberty view against flat
     - no arc faster; tightest -0.15 ps (`scan_out[34]`, SS) and 0.00 ps (`scan_en`, FF)

Not run: `signoff run --release` of the top, `make handoff` and `make test-own-checks` on this build.


Verdict lines of the release build's runs, as printed:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 166 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 1040 s
    PASS  power        3 of 3 items passed, 1673 s
    PASS  coverage     5 of 5 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1740 s
    PASS  drc          3 of 3 items passed, 1781 s
    OPEN  mutants      1 of 2 items passed, 1976 s
    SIGNOFF OPEN tracker_part (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    PASS  crossings    10 of 10 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  slack        48 of 48 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 725 s
    PASS  power        4 of 4 items passed, 1639 s
    PASS  coverage     5 of 5 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  mutants      2 of 2 items passed, 3558 s
    PASS  drc          3 of 3 items passed, 3713 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN tracker_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)  [partition, mutants]
    SIGNOFF FAIL tracker_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults  [partition, --release]
