Release 1.3: three faults of the design and their bench runs
============================================================

Three faults were found in release 1.2 with the rotation lock's RTL applied, and are mended in
`eco/release13_fixes.patch`, which the build applies after `eco/rotation_lock.patch`. Each has a testbench case,
written apart from the mend, that fails before it and passes after it, except the reset crossing, which no
zero-delay simulation can show. The runs below used Verilator 5.046 on the patched copies, at `LANES` = 6
unless a row says otherwise.

Tap update split between two TAP_STEP values
--------------------------------------------

The tap updater applied mu_shift in stage 1, when an update is issued, and reg_shift in stage 3 (the pull on
the center tap), both straight from the partition's configuration registers. A shadow load between the two
stages split one update between the old and the new TAP_STEP. reg_shift is now registered at issue with
mu_shift and carried down to stage 3 (8 registers a partition). Every other configuration field of the
partition and of the top was checked for an operation that reads it in more than one cycle, and none does:
the block length, acquisition length and radii are each read in one cycle per use, and the top's track_shift,
SC_ENABLE, capture_en, track_en and lock settings are each taken once per round or update.

`+test=min_block+tap_step_split` writes TAP_STEP 24 times alternating 0x40F and 0x000, then 24 times 0x408 and
0x00C, 20 to 60 cycles apart, while all four partitions observe, and checks each beat against every single
TAP_STEP value that could apply.

.. list-table::
   :header-rows: 1

   * - RTL
     - `LANES` = 6
     - `LANES` = 9
   * - Release 1.2 with the rotation lock
     - FAIL, 37 errors
     - FAIL, 40 errors
   * - Mended
     - PASS
     - PASS

The first error at both lane counts: ``p0 sc 0 word 0: the taps fit no single TAP_STEP: with 000 tap 4 is
(897, 177), expected (888, 188); with 40f tap 0 is (107, -149), expected (0, 0)``, the old mu_shift with the
new pull. A probe of the updater alone, outside the repository, changed TAP_STEP in every cycle and found
2,634 of 6,881 master writes that matched no single value at `LANES` = 6 (1,855 of 7,145 at 4, 3,887 of 12,926
at 9), and none after the mend.

Error-power entries of rounds that close close together
-------------------------------------------------------

The collector kept one copy of a round's error powers, loaded at every close, and the history one write
sequencer, so a round that closed within 16 cycles of the last restarted the writes at entry 0 with its own
values. Each round that closes with capture on now copies its error powers into one of three slots, and the
slots are written oldest first. A first version of the mend left the slots to cover every round that closes
while one is written; its author found that SC_ENABLE written again every few hclk cycles could still fill
them, because shadow loads can come 8 cycles apart. The shadow now holds a transfer while two rounds wait or
are written, so the round of a load and one report's round always find a free slot, and the history's
assertion checks that no round with capture on closes while every slot is taken.

`+test=history+overlap_capture` makes 16 pairs of closes 1 to 35 cycles apart after an SC_ENABLE change and
reads every entry back. `capture_burst` rewrites SC_ENABLE back to back with capture on.

.. list-table::
   :header-rows: 1

   * - RTL
     - overlap_capture
     - capture_burst
   * - Release 1.2 with the rotation lock
     - FAIL: ``top_history.v:82: Assertion failed``; with assertions off, ``the error-power pointer moved by
       10 entries, from 64 to 74, expected 16``
     - not run
   * - Slots without the transfer hold
     - PASS
     - see the case's commit
   * - Mended
     - PASS (`LANES` 4, 6 and 9)
     - PASS

The clk_core reset state on the hclk side
-----------------------------------------

The hclk side used the output of its reset synchronizer for the clk_core reset, whose flops clear
asynchronously, as synchronous data in its state machine, settle count, transfer and readback flags, the
loads of the history registers and `lost`. A fall just before an hclk edge could reach those flops on
different edges. Each domain's reset state now passes a two-flop synchronizer behind the reset synchronizer,
and only that output is read as data. The values that cross to hclk (the configuration and readback
acknowledges and `locked`) hold until the fifth clk_core edge of a reset, the loss toggle keeps its value
through a clk_core reset, and the clk_core reset is stretched from 4 to 16 cycles, so that a waiting readback
ends with ERROR before the partitions restart. The bench's short-pulse case in `test=reset_core` failed with
the 4-cycle stretch once the hclk side saw the reset later.

`+test=reset_core+reset_phase` lets `core_rst_n` fall at 24 phases over 2.556 ns, in steps of 0.111 ns, during a
HIST_LO address phase, a waiting HIST_LO and no transfer, while locked, and checks the ERROR response, every
register, STATUS and `lost`. It passes on both RTLs, since a zero-delay simulation changes every bit at once.
Five mutants of the AHB slave built outside the repository (a one-cycle ERROR, BLOCK_LEN written from a read's
HWDATA, a waiting read ending OKAY, `lost` never set, a read issued in the reset ending OKAY) each failed it.
A reset-phase probe outside the repository, which let each synchronizer resolve late at random, found no
failure in 7,000 trials at each of three apertures on the mended RTL, and missed losses on the unmended one
(1, 10 and 38 of 2,100 trials).

Not run here: a timing simulation of the crossings. The 5-edge hold (at least 3.56 ns) and the 16-cycle stretch
assume both clocks at their rated periods.
