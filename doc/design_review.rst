Design review
=============

The architecture plan was reviewed against the requirements before design work. Each finding below was shown with a concrete failing case and has been fixed in the specification or the layout. A second reading of the plan added findings S1 to S5, a reading of the first full pass added C1 to C6, and a reading of release 1.0 added C7 to C9, and a reading of release 1.1 added C10 to C15. The last column names the test, run or check that covers each finding, as it stands in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The error `e = y(R^2 - |y|^2)` with a subtracting updater makes a tap of 1.2 grow and one of 0.8 shrink, so every subcarrier diverges.
     - high
     - `e = y(|y|^2 - R^2)` and the updater subtracts (specification, "Error unit").
     - Model tests r1_one_tap_converges, r1_butterfly_converges and their wrong-sign twins. Bench run test=converge.
   * - R2
     - The mean of S1 to S3 of two independent equal-power tributaries is zero for any rotation, so the averaged Stokes vector carries no rotation signal.
     - high
     - The partitions sum the second-order products S1 S2, S1 S3 and S2 S3. Rotation about S1 is unobservable and left to carrier recovery.
     - Model tests r2_first_order_means_are_blind, r2_rotation_about_s2, r2_rotation_about_s3. Bench runs test=rotation with axis=2 and axis=3. The partition bench, which compares every report at the partition's pins, S2 S3 included.
   * - R3
     - At N = 6 with one subcarrier, word 5 of one observation and word 0 of the next close in consecutive cycles, and a one-entry updater loses a gradient every block.
     - medium
     - Two-entry gradient buffer, memory reads before writes, sized for the worst legal lane count and block length.
     - Bench run test=min_block (one subcarrier at the minimum block length, every tap beat checked). The updater's close-buffer assertion.
   * - R4
     - At L = 4 there are 9 lane words, so at N = 6 words 6 to 8 never close, and `tap_word[2:0]` cannot tag beat 8. Nine accumulator macros do not fit one row.
     - high
     - N from max(6, 36/L) to 16, writes outside the range rejected with ERROR, `tap_word[3:0]`, at most six macros a row.
     - tests/lanes (test=min_block at LANES 4 and 9). Bench run test=registers (BLOCK_LEN out of range). Floorplan script at LANES 9 (record trial_synthesis).
   * - R5
     - Synchronous reset behind a closed clock gate: the root enable is 0 or X at power-up, the gated registers never see an edge, and X reaches `tap_valid` and `obs_ready`.
     - high
     - Reset registered on the ungated trunk, root enable register reset to 1, registered reset ORed into every enable, `rst_n` low for at least 4 cycles.
     - Four-state check after reset, with every gate enable forced off before reset (checks, four-state).
   * - R6
     - A reset of one domain alone leaves the handshake toggles unequal, so the shadow and the registers disagree, or a readback ends OKAY with stale data.
     - high
     - Reset states synchronized across, toggles set equal after each reset, whole bundle re-sent, readback during a clk_core reset ends with ERROR, `obs_ready` low until the shadow is loaded.
     - Bench runs test=reset_core and test=reset_ahb, each after an even and an odd number of transfers.
   * - R7
     - A valid-only input captured by a gated register with a registered enable is lost after an idle gap, so a round never closes or an idle partition misses a Jones broadcast.
     - high
     - First capture registers on the ungated trunk or behind a gate enabled by the valid itself, root enable includes `jones_valid`, loop budget 13 cycles with one spare.
     - Bench run test=idle_gaps, with the rotation-loop assertion in the top on every round.
   * - R8
     - `core_rst_n` falls just after an edge, the partition's registered `rst_n` takes two edges, and two observations are accepted by logic in reset.
     - medium
     - The top ANDs each `obs<p>_ready` with the reset synchronizer's output, which asserts at once.
     - Bench run test=reset_core (an observation offered in the first cycle after core_rst_n falls).
   * - R9
     - West outputs timed from the top's clock pin leave about 40 ps for the top's insertion delay, which is about 190 ps at the ends of the column.
     - medium
     - Budgets count from the mean clock arrival at each level's registers, and the top drives each partition's clock pin early by that partition's insertion delay.
     - Port budgets at the mean arrival in every SDC, checked by the early sign-off. Flat timing across the hierarchy and the sign-off's port skew (open until the clock trees are built).
   * - S1
     - A history read waiting for its acknowledge when `core_rst_n` falls gets no acknowledge, so the AHB bus hangs, or ends OKAY with data that was never read.
     - high
     - The waiting read ends with ERROR as soon as the hclk side sees the clk_core reset, which it latches, and a late acknowledge is discarded.
     - Bench run test=reset_core (a HIST_LO read waiting when the reset falls ends with ERROR).
   * - S2
     - An AHB write in the first cycle after `hresetn` rises is accepted while the slave's registers are still held in reset, and is lost.
     - high
     - `ahb_hreadyout` is low while the hclk domain is in reset, so the transfer waits and then completes.
     - Bench run test=reset_ahb (a transfer in the first cycle after hresetn rises waits and completes).
   * - S3
     - A subcarrier that reports twice before its round closes is counted twice by a running sum, or the first report is kept by a store, with different results.
     - medium
     - The later report replaces the earlier one, and a report stored in the closing cycle belongs to the closing round.
     - Bench run test=history (subcarrier 0 reports twice before its round closes). Model test collector_rounds.
   * - S4
     - A 64-bit trace entry read as two 32-bit words can be half old and half new when capture overwrites it between the reads.
     - medium
     - Reading HIST_LO fetches the whole entry and holds the upper half for HIST_HI.
     - Bench run test=history (fetches around capture, halves never mixed).
   * - S5
     - At L = 9 two lane words share a master word, and a second close can read it before the first update is written, losing a gradient.
     - high
     - At L = 9 each lane word has two master words of its own (five and four taps), 32 of the 64 words.
     - tests/lanes at LANES 9 (test=min_block). Model test master_word_layout.
   * - C1
     - Sign-off's power averaged the whole workload run, start-up, drain, the idle window and the history sweep included, so the drops of 0.73% and 1.20% were below the peak's, and the factor of 1.25 was spent on that difference.
     - high
     - Power and drop are taken over the workload's sustained window (specification, "Floorplan, power and budgets"), the memories count at the specification's estimates, one M6 pair lies over the rows above the accumulator memories and the memory clock buffers stand on M5 straps. The drop check fails on a level whose power is not over the window.
     - Runs "Drop at the peak and hold repair" and "Release 1.0" (whole runs of both levels at the peak). The drop check's whole-run fixture.
   * - C2
     - The idle check put a partition's sustained standard-cell power at 27.5 mW, sign-off's power check at 7.6 mW, so the idle share was no measurement.
     - high
     - The check traced no net whose name begins with an underscore, so the timer propagated most activity. It now sets every pin from the simulation and reports with the same corner, parasitics and port settings as sign-off, and fails more than 5% away from sign-off's figure over the same window.
     - Run "Idle power of the top's own cells" (16.230 mW against sign-off's 16.277 mW). The idle check in the release run.
   * - C3
     - With observations stopped and taps held, the top's own cells drew 92% of their sustained power.
     - medium
     - 18 more clock gates in the top's RTL (21 in all) for registers that load once a round or on a register access (the Jones copies, the collector's inputs and decode, the shadow fields, the fetched history entry, and the hclk registers).
     - Run "Idle power of the top's own cells" (breakdown by group). The idle check in the release run.
   * - C4
     - The partition's all-module mutant bar: 24 of 30 against 26, six survivors that no input reaches, undecided by the sign-off command's proof.
     - medium
     - None in the design or the draw. Patience does not scale the command's proof (20 s of CPU, 8 frames). The project's own unbounded proof shows all six equivalent at the partition's ports and fails on mutants that change an output. The item stays open as a tool row.
     - `make check-mutant-proof` (checks' README, "Mutant proofs"). The open item tracker_part:mutants:all.
   * - C5
     - Hold repair added 4,610 buffers to the partition (3,596 counted at the first reading), mostly on input ports and scan links.
     - medium
     - Scan chains restitched leaf by leaf after the tree, hold repair first on the global routes, and no padding of ends that already meet the margin. The input ports' class stays, because its registers are clocked after the mean arrival behind their gates and the neighbour gives no minimum delay.
     - Run "Drop at the peak and hold repair" (4,610 to 2,953 in the partition, 3,532 to 578 at the top). Run "Release 1.0" (2,953 in the partition and 439 at the top, laid out again on the partition's views timed on sign-off's extraction). In release 1.1 the input ports' class is cut in the clock tree: the registers that capture the ports are clocked ahead of the tree (row C7), and the partition's hold buffers fell to 1,565, 983 of them on port paths (run "Release 1.1").
   * - C6
     - At a release an extra bench does not count and nothing may be open, and the record of figures had never been compared.
     - medium
     - The release runs of both levels are recorded with their verdicts, and the whole runs record their figures in runs/signoff.csv.
     - Run "Release 1.0".
   * - C7
     - The partition's input capture registers sat at the end of a 286 ps tree (slow corner), at the mean clock arrival that the ports' minimum delay of 0 counts from, and 2,389 of its 2,953 hold buffers padded their port paths. The ungated branches were padded to the gated ones with chains of single-fanout buffers, and the clock network drew 3.48 mW of the partition's 26.4 mW.
     - medium
     - The clock tree stage asks for a latency 45 ps below the tree's at the registers within five cells of the input ports and at the spacing counter, and 35 ps below it at the window registers, and the tree builder builds it as skew. Registers that drive output ports are left out. The specification's port skew limit (44.4 ps) bounds the offset: 65 ps cut the port paths' buffers to 415 but failed it.
     - Run "Release 1.1" (capture registers 24 to 35 ps before the mean at the slow corner, mean arrival 286.0 to 257.6 ps, clock buffers 317 to 234, clock power 3.48 to 2.93 mW, port-path hold buffers 2,389 to 983, short of the 80% cut asked).
   * - C8
     - The flow's routed stages timed on the router's own extraction, about 15% more capacitance than sign-off's, and the top balanced the partitions' clock pins on global-route estimates. Sign-off put the pins at 217 to 247 ps where the flow had 270 to 288 ps, and in flat timing the partitions' registers ran from 10 ps before to 20 ps after the top's.
     - medium
     - Every routed stage times on an extraction equal to sign-off's. The top's ECO balances the four pins on it at both corners, with clock buffers, small buffers and a trim of their sizes, against targets taken from flat timing, and repairs hold to a margin of 14 ps that covers what the partition's view leaves out.
     - Run "Release 1.1" and its flat timing check (the partitions' registers from 2.2 ps before to 7.3 ps after the top's at SS and within 3.9 ps at FF, worst hold +6.9 ps).
   * - C9
     - The top's VSS drop rose from 0.91% to 1.22% at a clock leaf buffer beside `u_part2`, and its cause had not been looked into.
     - low
     - The top's M5 pair beside the partitions stood in their halo, over no rail, so the rails beside them hung from the spine's first strap 12 um away. The pair now stands over the west end of those rows, with a via stack on every rail.
     - Run "Top VSS drop beside the partitions" (1.225% to 0.907%), run "Release 1.1".
   * - C10
     - The top's clock pin balance took the partitions' insertion delays from settings typed by hand (239 and 137 ps), read from flat timing of an earlier layout, 6 and 4 ps short of the partition it balanced. A new partition layout left the top balanced to the old figures without a warning, and the partitions' registers stood up to 7.3 ps after the top's at SS.
     - medium
     - The partition's view stage writes the mean register arrival from `clk_core` for pin slews of 0 to 40 ps next to each Liberty view, and the top interpolates it at each pin's slew; the stages that balance hash the tables and stop without them. The trim tries every buffer size in three threshold voltages, which moves the corners apart.
     - Run "Release 1.2" and its flat timing check.
   * - C11
     - The top repaired hold to 14 ps at every endpoint, for a fault that the partition's view was thought to have, and its hold buffers rose from 439 to 718. Hold through the view had been compared with flat timing on one path.
     - medium
     - Compared at every input pin group in both modes, the views agree with flat timing within 0.12 ps but at the scan inputs (3.6 ps, the driver against the view's lumped wire); the 8.4 ps of release 1.1 came from the flat check, which lost the partition's wire behind each pin and counted port budgets from a partition's register. The top repairs hold to 5 ps and asks 4 ps more at the partitions' pins alone, and hold is repaired only on the routed design.
     - Check "Partition views" (`make check-view-timing`), run "Release 1.2".
   * - C12
     - The top's setup fell from +38.3 to +6.1 ps on a path from `obs3_data` into `u_part3` whose top side was a BUFx2 and a weak delay cell (159 ps) driving the long wire to the pin.
     - medium
     - The delay cell came from hold repair on the global routes with both corners loaded, which padded 460 observation paths whose routed hold slack at the fast corner was then 50 ps or more. Hold is repaired only on the routed design, one corner a session.
     - Run "Release 1.2" (the path's top side 33.8 ps, no hold buffer).
   * - C13
     - The partition's flow read its worst hold 4.4 ps above sign-off's, because it timed both corners in one session and chose the port budgets' register before its wires were read.
     - medium
     - Both levels' ECOs run one corner a session in the order of their settings, and the partition's reads its constraints again once the wires are known.
     - Run "Release 1.2" (flow and sign-off side by side).
   * - C14
     - The partition's SLVT share rose from 15.9% to 19.8% in release 1.1, and its cause was not studied.
     - low
     - A setup repair on the global routes, set off by internal paths at +7.5 ps, resized 7,221 cells of the whole netlist. The ECO's setup session gives back SLVT cells whose paths keep 20 ps of setup slack.
     - Run "SLVT recovery", run "Release 1.2".
   * - C15
     - The flat timing check lost the partition's wire behind every pin, counted the top's port budgets from a partition's register and, in shift, timed no register behind a clock gate. On release 1.1 it passed at +6.9 ps, where the joined nets read -5.2 ps of setup into `u_part3`, and +5.7 ps with the budgets counted from the top's registers too.
     - high
     - The flat checks stitch both levels' parasitics into one SPEF and fail on a driver with a load but without parasitics, count the budgets from the top's registers and open the gates in shift.
     - Check "Flat timing" and its bad-input tests, run "Release 1.2".

Rotation lock ECO
-----------------

A reading of the design of the rotation lock, added to the top in release 1.3, found E1 to E5. Each was shown with a concrete failing case and is fixed in the design as the specification (sections "Top: rotation tracker" and "Top: rotation lock detector") and the interface document give it. The last column names the model tests and the testbench cases that cover each finding. Sign-off runs the lock cases in sequence, each from its own power-on, in one of its twelve runs (`+test=registers+lock_basic+lock_step+lock_limits+lock_overlap+lock_reset_core+lock_reset_ahb`). E6 was found by the lock's testbench and is a fault of release 1.2, mended in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A quiet test on the shifted delta ties the lock to TRACK_STEP. With a limit of 64 on delta and R = 4, a loop at shift 10 locks below a mean of about 66,000. After the shift is raised to 14, a mean of 500,000 rounds to a delta of 31 and counts as quiet, so `locked` stays 1 through a disturbance 7.6 times the limit.
     - high
     - The detector judges the round's means m12 and m13, before the shift and without its rounding term, against T * 2^6.
     - Model test e1_lock_independent_of_track_step (locked at shift 10, shift raised to 14, a mean of 500,000 against a limit of 64,000 counts a loss, and the same case judged on delta keeps the lock). Testbench case test=lock_step (shift raised while locked, then a disturbance above T * 2^6 sets `lost`).
   * - E2
     - With `locked` = 1, `core_rst_n` pulses. J returns to the identity and the detector clears, while the hclk side keeps its copy of the toggle, so firmware reads LOCK_STATUS = 0 with `lost` = 0, as after raising R. A real loss one clk_core cycle before the reset is dropped too.
     - high
     - The hclk side sets `lost` in the first hclk cycle that sees the clk_core reset if its synchronized `locked` reads 1 then. `locked` holds until the fifth clk_core edge of the reset, after the hclk side has seen it, and the toggle keeps its value through the reset, so a loss judged before it still reaches the hclk side.
     - Testbench case test=lock_reset_core (`core_rst_n` alone while locked, and a loss one cycle before a clk_core reset, with `lost` = 1 after each and no other loss). The model has no hclk side. Its test lock_core_reset_clears covers the clear of the clk_core side only.
   * - E3
     - With `locked` = 1 and a count of 15, `hresetn` pulses and the transfer after it sends track_en = 0 and R = 0. No update follows, so LOCK_STATUS reads 1 for good, and after R = 8 and CTRL = 1 the first quiet update relocks at once.
     - medium
     - The run count and `locked` clear in every cycle in which the shadow's R is 0, on the ungated clk_core.
     - Model test lock_off_clears (clear in a cycle without an update, no loss, R quiet updates to relock). Testbench cases test=lock_reset_ahb (`hresetn` alone while locked, LOCK_STATUS = 0 after the transfer, relock after R quiet updates) and test=lock_basic (R written to 0, change of R).
   * - E4
     - After an SC_ENABLE change two tracked rounds close one cycle apart. The second copies J in its cycle 6, before the first loads J in its cycle 12, and overwrites the first update's result. This is a fault of release 1.2. A detector strobed after the loop would also judge the second round's values twice, so a loss could be missed.
     - medium
     - A tracked round that closes while an update is in flight, up to the cycle at whose end J is loaded, starts no update. It closes and the history takes its error powers as before. The detector's stage is strobed by the update's own stage valid, and the specification derives the spacing of losses from the spacing of updates and of shadow loads.
     - Model tests overlap_second_round_skipped (rounds one cycle apart after an SC_ENABLE change, J equal to one update of the first, release 1.2's result different) and overlap_spacing (a second update starts 11 or more cycles after the first, none sooner). Testbench case test=lock_overlap (the same closes, J against the model). The top's rotation-loop assertion in every run.
   * - E5
     - With T = 0xFFFF and R = 4 the loop diverges and delta saturates in every update. +32,767 and -32,768 are within T, so the detector locks and no loss can follow.
     - low
     - Resolved by E1, since the compare is on the unsaturated 40-bit means. The specification gives the bound: at track_shift 8 or more a saturated delta is never quiet, at any T. A loop that diverges without saturating can still be judged quiet at a large T, so T must be set below the disturbance that it is to catch.
     - Model tests e5_saturated_delta_never_quiet (the bound at track_shift 0 to 20 and the boundary mean 4,194,240 at shift 7) and lock_diverging_loop_at_largest_threshold (a diverging loop whose means stay below the largest limit locks). Testbench case test=lock_limits (T = 0 and T = 0xFFFF with a diverging loop).
   * - E6
     - After an SC_ENABLE change, with capture on, two rounds close one clk_core cycle apart. The second round restarts the error-power writes of the first, which take 16 cycles for eight entries, so the first round's entries are cut short and the history's assertion that rounds do not overlap fails. The interface document promises eight entries for each closed round. Found by the lock's testbench. It is a fault of release 1.2.
     - low
     - Each round that closes with capture on copies its error powers into one of three slots, written oldest first. The shadow loads a transfer only while at most one round waits or is written, so no round finds the slots full (specification, "Top: configuration and history").
     - Testbench cases test=overlap_capture (16 pairs of rounds 1 to 35 cycles apart after an SC_ENABLE change, each round's entries and values read back in close order) and test=capture_burst (SC_ENABLE rewritten back to back with capture on). Both fail on release 1.2's history and run in sign-off's bench.
