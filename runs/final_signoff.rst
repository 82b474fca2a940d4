Whole sign-off of the rebuild
=============================

Both levels were rebuilt from a clean checkout of commit 9914dc1 (RTL of commit 551bbc1) and judged by the whole sign-off command. The partition took 5 minutes from synthesis to GDS and views, and its sign-off 30 minutes. The top took 12 minutes to GDS and views, and its sign-off ran for over 40 minutes beside other runs. These runs have no copy of the locked limits beside the checkout, so their lock item reads N/A; the lock check passes in the repository and in CI.

Partition
---------

.. code-block:: text

   N/A   lock         (no copy of the locked limits beside the rebuild's checkout)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  macros       11 of 11 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  corners      11 of 11 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  crossings    2 of 2 items passed, 576 s
   PASS  routing      6 of 6 items passed, 823 s
   PASS  bench        15 of 15 items passed, 1166 s
   PASS  coverage     5 of 5 items passed, 1174 s
   PASS  exceptions   3 of 3 items passed, 1185 s
   PASS  constrained  19 of 19 items passed, 1187 s
   PASS  clocks       10 of 10 items passed, 1187 s
   PASS  sdc          20 of 20 items passed, 1189 s
   PASS  power        3 of 3 items passed, 1205 s
   FAIL  gatesim      0 of 24 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  rtl          7 of 7 items passed, 1610 s
   OPEN  mutants      1 of 2 items passed, 1665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tracker_part (not signed off): 24 passed; failed: gatesim, record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Figures: setup slack +23.2 ps (func, SS), hold +7.3 ps (FF), clock insertion 275 ps and skew 18 ps at SS, worst clock slew 27.5 ps at TT, power 34.2 mW at the workload (26.7 mW of it in the memories, as their stated estimates), drop 0.721% on VDD and 0.617% on VSS, 41,595 placed cells, 61.6% utilization, no DRC or router violation.

The gate-level runs failed from all-ones and seed 1 at 1 ns, on the top's history assertion in the RTL that runs around the partition. The top's stretched reset and that assertion were unknown in the first clock cycle. Commit 551bbc1 made the stretch clear with the synchronizer, and commit 1f913f1 arms the top's assertions from the pin as well. A separate run of the gate-level check on the same layout with that RTL then passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 418 s

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no copy of the locked limits beside the rebuild's checkout)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  placement    4 of 4 items passed, 588 s
   PASS  coverage     5 of 5 items passed, 738 s
   PASS  bench        16 of 16 items passed, 997 s
   PASS  grid         7 of 7 items passed, 1041 s
   PASS  parasitics   3 of 3 items passed, 1157 s
   FAIL  electrical   10 of 13 items passed, 1157 s
   FAIL  slack        47 of 48 items passed, 1159 s
   PASS  corners      11 of 11 items passed, 1160 s
   FAIL  gatesim      0 of 24 items passed, 1305 s
   ERROR macros       10 of 11 items passed, 1311 s
   PASS  power        4 of 4 items passed, 1528 s
   PASS  rtl          7 of 7 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 1815 s
   PASS  lvs          7 of 7 items passed, 1991 s
   FAIL  ir           0 of 2 items passed, 2421 s
   PASS  exceptions   3 of 3 items passed, 3527 s
   PASS  clocks       16 of 16 items passed, 3527 s
   PASS  constrained  19 of 19 items passed, 3527 s
   PASS  sdc          21 of 21 items passed, 3531 s

The failing items:

.. code-block:: text

   fail slew/func/SS: 66 pins over; worst u_collector.reported[14]$_SDFF_PP0_/SE 0.4699 ns (at most 0.32), u_collector.reported[15]$_SDFF_PP0_/SE 0.4699 ns (at most 0.32)
   fail slew/shift/SS: 66 pins over; worst u_collector.reported[14]$_SDFF_PP0_/SE 0.4699 ns (at most 0.32), u_collector.reported[15]$_SDFF_PP0_/SE 0.4699 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[39]
   fail setup/func/SS: -0.003759 ns (at least 0), obs2_valid to u_part2/obs_valid; 1 of 14478 endpoints miss, by 0.003759 ns in all
   fail synth/test=workload: fails from seed3, ones: %Error: tap_updater.v:258: Assertion failed in tb_top.dut.u_u_part3.u_update: 'assert' failed.
   fail synth/test=reset_core: fails from seed3, ones: %Error: tap_updater.v:258: Assertion failed in tb_top.dut.u_u_part3.u_update: 'assert' failed.
   fail synth/test=reset_ahb: fails from seed3, ones: %Error: tap_updater.v:258: Assertion failed in tb_top.dut.u_u_part3.u_update: 'assert' failed.
   error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))

- **Slack.** The one endpoint is the partition's west input from the top's `obs2_valid` pin. The architecture gives the top 40 ps of wire and buffer between its pin and the partition's, and the buffers on this path at the middle of the column take 3.8 ps more.
- **Slew.** The scan enable nets of the top's own chains carry up to 43 loads. The stitch stage needs its own buffer tree, as the partition's has.
- **Gate-level runs.** At the top the partitions run as RTL, and their assertions (the close buffer and the accumulator read against a pending write) fire in the first clock cycle from random and all-ones starts, before the reset reaches them. The design's outputs are not at fault. The assertions must be armed from a source that is known in the first cycle.
- **Macros.** The check stopped on a missing file because the run's checkout was replaced while it read it. It was not run again.

Not run in this record: an ECO on either routed database (the ECO stage passed both through unchanged), and the checks that the top's run had not reached when this record was written (its DRC, levels, goals, faults and record).
