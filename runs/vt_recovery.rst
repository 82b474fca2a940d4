SLVT recovery
=============

The partition's SLVT share rose from 15.9% in release 1.0 to 19.8% in release 1.1 (the own check, by cell
count). Both releases synthesize and place the same netlist: 7,808 SLVT cells after synthesis and 7,080 of
37,540 after detailed placement. The table counts the SLVT cells of each stage's database, taps and fill left
out, in both release builds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - Detailed placement
     - 7,080 (18.9%)
     - 7,080 (18.9%)
   * - Clock tree, with setup repair
     - 6,404 (16.9%)
     - 6,914 (18.3%)
   * - Global route, with setup and hold repair
     - 6,474 (16.0%)
     - 7,955 (20.5%)
   * - ECO
     - 6,474 (15.9%)
     - 7,792 (19.8%)

Two repairs make the difference of 1,318 cells. In release 1.0 the tree left 10 endpoints failing (-15.3 ps),
and the clock tree stage's setup repair then resized 16,446 cells of the whole netlist, 12,438 of them to
another threshold voltage: 1,855 SLVT cells went to LVT or RVT and 1,195 others to SLVT. In release 1.1, with
the capture registers clocked early, the tree left none failing (+1.2 ps), the repair resized 46 cells, and
the SLVT count fell by 166 instead of 676. On the global routes the order turned. Release 1.0 reached them at
+14.4 ps and its repair found nothing to do on setup (225 threshold changes in all). Release 1.1 reached them
at +7.5 ps, under the repair's own aim of up to 1% of the period (8.9 ps), and its setup repair resized 7,221
cells, 4,864 of them to another threshold voltage: 1,468 LVT and 117 RVT cells became SLVT, 581 went the other
way, and 166 new cells were SLVT. The ECO's hold repair of release 1.1 then took 163 SLVT cells to RVT.

The paths that sent release 1.1 into that repair are internal. A global route of its clock tree database, as
the stage runs it, left 14 endpoints under 15 ps: 12 product registers of `u_stokes` (`prod_12`, `prod_13`,
`prod_23`, from `s1` and `s2_half`, worst +7.46 ps) and two accumulator reads of lane 1 into `sum_re` and
`sum_im`. The product paths start and end within 5 ps of the mean clock arrival, and none of the 14 ends
is an early register. Release 1.0's database had one
endpoint under 15 ps (`u_error.power_y[19]`, +14.39 ps). The early clocks changed the tree, and through it
these slacks, but the paths of the early registers took few SLVT cells and need none. In release 1.1's final
database, timed on its extraction at SS alone, the worst path through each SLVT cell runs as follows.

.. list-table::
   :header-rows: 1

   * - Worst path through the cell
     - SLVT cells
     - Least slack (ps)
     - Median slack (ps)
   * - Register or memory to register or memory, none early
     - 6,540
     - 17.6
     - 60.2
   * - From an early register (clocked more than 20 ps ahead)
     - 499
     - 41.1
     - 82.9
   * - From an input port into an early register
     - 360
     - 114.5
     - 256.2
   * - From a register to an output port
     - 280
     - 147.4
     - 220.3
   * - Other paths with a port or a memory input at one end
     - 113
     - 70.0
     -

Of the 1,751 cells that the global-route repair left SLVT and that are still SLVT at the end, 1,630 lie on
register-to-register paths at the mean clock and 113 on paths from early registers. At the end only 14 of
them lie on a path with less than 30 ps of slack, and 1,450 on paths with 50 ps or more. No stage gives SLVT
cells back on purpose, so the share follows whichever setup repair last sized the whole netlist.

Fix
---

The ECO now ends with `recover_threshold_voltage` (`flow/vt_recover.tcl`), which swaps SLVT cells to their
LVT twins where the partition's worst setup slack and the hold margin hold (flow notes, section "ECO"). The
LEF macros of all 212 functions have the same size, site, pins and obstructions in the three flavours, apart
from the implant layers, and the swap checks outline and pin names again before it replaces a cell.

The ECO of commit 20e55dc ran from a copy of release 1.1's detailed route, both corners loaded as that
flow loaded them, once as it stood and once with the recovery called at its end, as a trial of the step that
commit 9910944 adds; the finish stage followed each. The first reproduced
release 1.1's ECO netlist and its extraction exactly. With the recovery the ECO printed, in the second of two
runs that gave the same `final.v`:

.. code-block:: text

   VT: 4677 of 7792 SLVT cells swapped to LVT at margins of 17.5 ps (setup) and 14.0 ps (hold), kept for slack 1890, port 752, clock 473, dont_touch 0, twin 0
   VT: setup 17.5 to 17.6 ps, hold 13.8 to 13.8 ps, 0 swaps taken back near the worst paths, 36.7 s

and the own check, on the new `final.v` with release 1.1's top netlist:

.. code-block:: text

   PASS vt: SLVT share at most 32% (tracker_part 7.92%, tracker_top 17.34%, total 10.11%)

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of release 1.1
     - ECO with the recovery
   * - SLVT cells (own check)
     - 7,792 of 39,327 (19.81%)
     - 3,115 (7.92%)
   * - SLVT area
     - 948.8 of 5,710.9 um2 (16.61%)
     - 495.3 um2 (8.67%)
   * - Setup, SS alone, final extraction
     - +17.55 ps
     - +17.59 ps
   * - Hold, FF alone, final extraction
     - +13.17 ps
     - +13.17 ps
   * - Hold, both corners, as the flow reports it
     - +13.8 ps
     - +13.8 ps
   * - Setup endpoints under 30 ps at SS
     - 15
     - 554
   * - Hold endpoints under 14 ps at FF alone
     - 39
     - 39
   * - Standard-cell leakage at SS
     - 537.1 uW
     - 374.3 uW
   * - ECO stage, 4 threads
     - 34 s
     - 69 s and 81 s (two runs)

The extraction of the recovered database equals the other, line for line, once the cell names on the
driver lines are set aside. A check-only detailed route found no violation and no open. In the timing views
rebuilt from both databases, no hold arc changed, the input setup arcs moved by 0.01 ps at most, and the
clock-to-output arcs became faster by 0.34 ps at most at SS (`scan_out[6]`) and 0.21 ps at FF. This is
probably the lighter load of LVT inputs on the nets of the registers behind them (an INVx1 input takes
0.599 fF in LVT against 0.618 fF in SLVT at SS).

Trials on a copy of release 1.1's ECO database at SS alone show what the margin buys (hold margin 14 ps;
the hold at FF stayed +13.17 ps in every trial):

.. list-table::
   :header-rows: 1

   * - Setup margin (ps)
     - Swapped
     - SLVT left
     - Setup after (ps)
     - Leakage at SS (uW)
   * - 25 (above the worst slack)
     - 4,394
     - 3,398
     - +17.97
     - 384.9
   * - 17.5
     - 4,678
     - 3,114
     - +17.52
     - 374.1
   * - 10
     - 4,961
     - 2,831
     - +10.03
     - 363.5
   * - 5
     - 5,094
     - 2,698
     - +5.02
     - 358.5
   * - 0
     - 5,266
     - 2,526
     - +0.02
     - 352.2

Swapping to RVT instead, at 17.5 ps, took 3,000 cells and left 4,792 SLVT cells and 424.6 uW. The layout
tool's `repair_timing -recover_power` (100% and 50%, setup margins 0 to 17.5 ps, with and without
`-match_cell_footprint`, with and without a vectorless power test) changed no cell and took the detailed wires
off 67 to 160 nets each time, so it is not used.

A first version of the swap watched only the paths through the swapped cell and left the worst path at
+9.37 ps against a margin of 10 ps. The timer keeps one slew for each pin, so a slower edge into one input of
a full adder also slows the paths through its other inputs. The step now watches the outputs of every cell on
the swapped cell's nets, and ends with a pass that takes back swaps near the worst path while either check is
under its floor. With the narrow watch, that pass took back 61 swaps and ended at +10.03 ps. Given an LVT
inverter widened by one site, the outline test refused the 1,467 SLVT inverters that were otherwise
candidates.

What stays SLVT
---------------

`reports/11_eco.vt.rpt` lists the 3,115 cells left:

* 1,890 for slack: their worst paths have 17.6 to 34.2 ps, on the multipliers of `u_stokes` (`s2_half` and
  `s1` into `prod_12`, `prod_13` and `prod_23`), the tap memory's reads into `u_update.step1_re` and
  `step1_im`, the accumulator reads into each lane's `sum_re` and `sum_im`, the lanes' products (`s_re`,
  `s_im` into `prod_rr`, `prod_ri`, `prod_ir`, `prod_ii`) and `u_update.tap_slots`. Most are full adders
  (580), inverters (384) and majority gates (237).
* 752 on port paths, 593 of them BUFx3: `obs_data` into the observation holding registers (234), `scan_en`
  (159), registers into `tap_data`, `stokes_data` and `stokes_errpow`, and the configuration inputs. Their
  least slack is 65.9 ps, but a swap there would change the partition's views, and the top's worst setup path
  enters through `obs3_data`.
* 473 scan registers (SDFH), whose clock pins are on the tree.

In the flow
-----------

In the flow of commit 9910944 the step ends the ECO's setup session, with SS alone loaded, after the
setup repair and its extraction, at a margin of 20 ps or the worst slack where that is lower. On the
partition rebuilt from scratch with that commit it printed:

.. code-block:: text

   VT: 4653 of 8047 SLVT cells swapped to LVT at margins of 18.0 ps (setup) and 14.0 ps (hold), kept for slack 1914, port 1007, clock 473, dont_touch 0, twin 0
   VT: setup 18.0 to 18.0 ps, hold 15.6 to 17.6 ps, 0 swaps taken back near the worst paths, 17.4 s

and the final netlist holds 3,394 SLVT cells of 41,365 (8.2%, `flow/cell_mix.py`). The release record gives
the figures of the release build.

Not checked
-----------

In the trial on release 1.1's database, the sign-off command, flat timing of the top, the top's Liberty
check, KLayout's DRC and LVS, equivalence and the gate-level runs were not run on the recovered partition,
and the top was not laid out again on its views. The release build runs all of them.
The swaps change no function and no wire, and the platform's DRC deck has no threshold-voltage rule but
overlap. Shift mode was not timed. Leakage is the timer's report at SS with default activity; power at the
workload was not measured. The recovery was not tried on release 1.0's database or on a fresh build of the
whole flow.
