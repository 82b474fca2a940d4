Rotation lock ECO: development runs
===================================

The rotation lock ECO (release 1.3) is a scripted stage on the routed release 1.2 top, `build/tracker_top/11_final.odb` of a build of commit b9e19ed. These runs developed it. Each ran the insert stage (change list, placement of the new cells with every start cell held, clocks, scan, incremental routing) and, where it got that far, the repair steps one corner a session (hold at FF, setup at SS, hold at FF, hold at SS). Slacks are the flow's own, timed on parasitics extracted as sign-off extracts them, unless a row says sign-off. The start is release 1.2's top: setup +42.2 ps (SS) and hold +5.4 ps (FF) in its release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells from the change list
     - Setup after insertion (ps)
     - Hold after insertion (ps)
     - After repair
   * - 1
     - First insertion, each new cell at the mean of its connections
     - 806 (single-cycle detector)
     - -335.6
     - -57.4
     - not run
   * - 2
     - Gated registers also pulled to the mean of their gate's old registers
     - 806
     - -821.0
     - +4.1
     - not run
   * - 3
     - Logic placed first, then each register pulled to the nearest old register of its clock and gate
     - 806
     - -535.7
     - +4.5
     - setup stopped at -355.5 ps after 3 rounds
   * - 4
     - Detector split into a register stage of the means' low bits and a compare in the next cycle
     - 955
     - -264.4
     - +1.0
     - stopped: 9 start cells moved
   * - 5
     - Setup repair may rebuild the added logic; no cell moves; start cells put back and held FIRM
     - 947 (the detector's own copy of the shift)
     - -376.4
     - -0.4
     - setup +11.8, hold +5.3 (FF); 1,372 cells added
   * - 6
     - As 5, area priced higher (1% of period worth 10% and 3% of area)
     - 947
     - -376.4
     - -0.4
     - setup +5.7 and +8.9; 1,344 and 1,312 cells added
   * - 7
     - Synthesis with a late derate of 1.3 for synthesis alone
     - 1,042
     - -142.5
     - +0.1
     - setup +10.7, hold +5.4 (FF); 1,300 cells added

Run 1 placed the hclk side of LOCK_CTRL halfway between the AHB registers and the detector, 220 um from any register of the bundle's gate, so the new bundle registers would have hung on a leaf 220 um away. Pulling every gated register to its gate's mean (run 2) put the two-flop synchronizers on ungated hclk 150 um from any hclk register, and setup fell to -821 ps. Run 3 spreads the logic first, then pulls each register towards the nearest old register of its clock and gate, whose leaf it joins: the longest new clock connection is 55.6 um, on the bundle's gate.

In run 3 the detector judged the means in one cycle, and setup repair stopped 355 ps short on it (RSZ-9933: further steps gained less than they cost). The path ran from the tracker's `shift5` through the rounding term's decode, the bound adders and a ripple compare, 26 cells. Synthesis had shaped that logic for 889 ps on its own estimate of the wires. The detector now holds each mean's low 23 bits and whether the bits above extend the sign (no limit reaches 2^22), and compares them in the next cycle, so that the count still loads in cycle 7. It takes its own copy of the update's shift, so that the tracker's `shift5` gains no load.

In run 4 repair shifted 9 start cells by a site or two beside the cells that it sized, with every start cell marked as not to be touched, and the legalizer then moved cells that were marked LOCKED. The repair steps now put any shifted start cell back and hold the start cells FIRM during legalization, and each step fails if a start cell has moved or changed its master. Setup repair also rebuilds the added logic (the tool settings are in the tools folder).

Runs 5 and 6 closed timing but added 1,372 to 1,312 cells, more than 1.3 times the 947 cells of the change list: repair added over 360 cells to mend the added logic, synthesized for wires that its places did not give. Run 7 synthesizes the patched RTL with a late derate of 1.3 for synthesis alone. Its change list holds 1,042 cells, which missed by 142 ps once placed, and repair added 235 cells. Setup at +10.7 ps in the flow sits below the ECO level's target of +15 ps at sign-off, which the sign-off run judges.

.. list-table:: Run 7 against release 1.2, the flow's report steps
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 7
   * - Setup, SS
     - +34.3 ps
     - +10.7 ps
   * - Hold, FF
     - +5.1 ps
     - +5.4 ps
   * - Hold, SS
     -
     - +21.6 ps
   * - Cells added, removed, moved
     -
     - 1,300, 0, 0
   * - Nets that reach an added cell
     -
     - 1,531

Run 8 and the sign-off run
--------------------------

A whole sign-off run (margin 5 ps, run 7's layout) found setup +12.6 ps at SS on the loop's path from `u_tracker.total12[19]` to `delta_re[10]` (+96.8 ps in release 1.2): the detector's cells load the totals' nets, and repair had left the path, which met its 5 ps margin. That run was stopped once its timing, crossings, frozen, LVS and RTL checks had passed. Run 8 repairs setup to a margin of 20 ps (`ECO1_SETUP_MARGIN`), with everything else as in run 7. It added 1,324 cells (24 more), and 1,555 nets reach an added cell. The flow reads setup +21.9 ps at SS and hold +5.4 ps at FF and +21.5 ps at SS.

The whole sign-off run of run 8 (`signoff run signoff/tracker_top_eco1.toml -j 5`, development worktree, 06:44 to 07:53 UTC) ended FAIL with 28 checks passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: clock_tree: frozen.except allows 126 changes
   PASS  slack        48 of 48 items passed
           pass setup/func/SS: 0.026331 ns (at least 0), u_tracker.b1_re[13]$_DFFE_PP_/QN to u_tracker.square_br[28]$_DFFE_PP_/D
           pass hold/func/FF: 0.005435 ns (at least 0), u_collector.g_input[3].p12[4]$_DFFE_PP_/QN to u_collector.store_p12[15][20]$_DFFE_PP_/SI
   PASS  goals        6 of 6 items passed
           pass cells_added: 1324 (at most 1354)
           pass nets_rerouted: 2249 (at most 3110)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           pass all: 86.667 % (at least 85), 26 of 30 caught
   ERROR equiv        5 of 6 items passed
           error registers: 719 of 6146 registers' next states are undecided: u_tracker.newton[0][20], u_tracker.part12_hh[10], ...
   SIGNOFF FAIL tracker_top_eco1 (not signed off): 28 passed; failed: lock, equiv, record; open: levels

- lock failed because the worktree held the patched RTL and testbench in place of the frozen files. On a checkout of the repository the frozen files stand and the patch is in `eco/`.
- equiv failed on the reference netlist. The derated synthesis (files.synth of that run) builds the tracker's products in other shapes than the routed top, which comes from the frozen script, and the proof left 719 registers undecided after 56 minutes. The reference netlist is now the patched RTL synthesized by the frozen script (`make eco-reference`), against which `--only equiv` passed in 57 s (6 of 6 items).
- record failed because `runs/signoff.csv` holds no row of the ECO level. A release run records one.
- power and ir ran before the partition's sign-off outputs were linked into the development build, and so left out the partitions' power (5.05 mW in all). Run again with them (`--only power,ir`): 108.28 mW, drop 0.842% (VDD) and 0.887% (VSS).

The mutant draw of this run left survivor 10, the carry-in of -m13's rounding term stuck at 1, which judges |m13| one LSB off at track shift 0. The testbench now checks both means exactly at +-T*64 and one LSB past it, at track shift 0 and at the largest T; with that mutant in a copy of the RTL, `+test=lock_limits` fails with `MISMATCH: means 0 and -6400 at T 100 and track shift 0: LOCK_STATUS reads 00000000, expected locked 1`. Survivor 14 (`u_ahb.u_loss_sync.sync` inverted) changes no output: the hclk side compares the synchronized toggle with a copy that follows it every cycle, and the compare counts only four hclk cycles after either reset, by when the copy holds the same inversion. It stays a survivor, by that reasoning and without a proof.

.. list-table:: Worst paths at SS, func, on each level's sign-off parasitics (`make eco-paths`)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3 development
   * - Rotation loop
     - +42.2 ps, `u_tracker.delta_im[1]` to `product_low[6][15]`
     - +26.3 ps, `u_tracker.b1_re[13]` to `square_br[28]`
   * - Loop from the totals to delta
     - +96.8 ps, `u_tracker.total12[17]` to `delta_re[10]`
     - +35.4 ps, `u_tracker.total13_negated[18]` to `delta_im[10]`
   * - Lock detector
     - no register
     - +45.3 ps, `u_lock.judge_shift[2]` to `u_lock.fits13`

The path from `b1_re[13]` to `square_br[28]` has the same cells and connections in both releases. It lost 30.1 ps (+56.4 to +26.3 ps) in the first four cells of `b1_re[13]`'s buffer chain, whose wires the router rerouted around the added cells. The totals' path lost 61 ps to the detector's load on the totals, the one added load on loop registers, which repair buffered where a path came within its margin.

A second run (`--only bench,coverage,mutants,gatesim,equiv,rebuilt,goals,frozen`, from about 07:59 to 08:20 UTC) on the final patch, with the boundary case and the frozen script's reference netlist, passed all of them but goals, which a partial run cannot judge (no die area figure):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 320 s
   PASS  bench        16 of 16 items passed, 655 s
   PASS  coverage     5 of 5 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 1192 s
           pass all: 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 1 set aside)

Survivors of the all-module draw: 14 (above), 19 (`u_reset.core_rst_q_n` never reset) and 32 (a clock gate's clock inverted in the broadcast), the last two in release 1.2's logic.

Testbench
---------

The lock cases pass under Verilator on the patched RTL, each alone (`make eco-bench`, 7 runs) and in sign-off's run list (12 runs, 15.2 s in all), and under the team simulator, also at `LANES` 4 and 9. The workload's observation interval stays 6.000 cycles. The E4 case on the release 1.2 RTL (`+test=lock_overlap +lock_regs=0`, which accepts ID revision 0x01 and skips the lock registers) fails as it should:

.. code-block:: text

   BENCH FAIL: 26 errors, first: Jones matrix after rounds 1 cycle(s) apart, read through a zero-mean update: a 16384,0 b 6,-4, model a 16383,0 b 116,74

Four one-fault copies of the patched RTL were each caught: the E2 term removed (lock_reset_core), the W1C clear winning over a loss (lock_basic), the overlap rule removed (lock_overlap) and R = 0 applied only at updates (lock_basic and lock_reset_ahb). `test=overlap_capture` fails in both releases (`%Error: top_history.v:82: Assertion failed in tb_top.dut.u_history`), design review E6, and stands in `signoff/pending`.

A copy of the patch with one context line changed stopped `make` at `git apply --check` (`error: rtl/top_ahb.v: patch does not apply`), so a patch that does not apply exactly fails the build.

The own checks on the ECO level's outputs passed: scan shift through 40 chains, four-state reset, SLVT 10.92% in all (18.58% at the top), flat timing worst +5.4 ps (hold at FF), the partition views against flat timing, the top's Liberty view, the channels, the drop of both levels 1.937% at 1.25 x the peak, and idle power 5.3% of the sustained.

Not run: the release (`make signoff` from a clean checkout), `signoff run --release`, `make handoff` and `--record`.
