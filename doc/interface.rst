Interface
=========

This document gives what is seen at the ports and registers of the two levels, `tracker_part` and `tracker_top`, in enough detail to verify them. The arithmetic behind the values is in the specification (sections "Fixed-point formats" to "Rotation tracker"). All times are in cycles of the clock named for the port.

Conventions
-----------

A complex value is packed with its real part in the low half and its imaginary part in the high half. Every number is two's complement unless it is called unsigned. A valid-only bus carries one beat in each cycle in which its valid is high, and has no back-pressure. A valid/ready bus transfers a beat in each cycle in which both are high.

Partition ports (`tracker_part`)
--------------------------------

The partition has one parameter, `LANES` (4, 6 or 9, default 6). Every port is synchronous to `clk_core`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - `clk_core`
     - in
     - 1
     - east
     - Core clock, 888.9 ps.
   * - `rst_n`
     - in
     - 1
     - east
     - Synchronous reset, active low, from the top's synchronizer. Low for at least 16 cycles.
   * - `scan_en`
     - in
     - 1
     - east
     - Scan shift enable. Low in functional mode.
   * - `scan_in`
     - in
     - 8
     - east
     - Scan chain inputs, one per chain.
   * - `scan_out`
     - out
     - 8
     - east
     - Scan chain outputs. Low until the chains are stitched in the layout.
   * - `obs_valid`
     - in
     - 1
     - west
     - Observation offered.
   * - `obs_ready`
     - out
     - 1
     - west
     - Observation accepted in this cycle if `obs_valid` is high. Driven by a register.
   * - `obs_data`
     - in
     - 330
     - west
     - Observation (layout below).
   * - `tap_valid`
     - out
     - 1
     - west
     - Tap beat valid.
   * - `tap_data`
     - out
     - 144
     - west
     - Six 12-bit complex taps, tap slot i in bits [24i+23:24i].
   * - `tap_sc`
     - out
     - 2
     - west
     - Local subcarrier of the beat.
   * - `tap_word`
     - out
     - 4
     - west
     - Master word of the beat (table "Tap words").
   * - `stokes_valid`
     - out
     - 1
     - east
     - Stokes report valid, one cycle.
   * - `stokes_sc`
     - out
     - 2
     - east
     - Local subcarrier of the report.
   * - `stokes_data`
     - out
     - 96
     - east
     - Block sums of S1 S2 [31:0], S1 S3 [63:32] and S2 S3 [95:64].
   * - `stokes_errpow`
     - out
     - 32
     - east
     - Block sum of the error power.
   * - `jones_valid`
     - in
     - 1
     - east
     - Jones matrix broadcast valid, one cycle.
   * - `jones_data`
     - in
     - 128
     - east
     - Jones entries xx [31:0], xy [63:32], yx [95:64], yy [127:96], each a 16-bit complex Q1.14.
   * - `cfg_loaded`
     - in
     - 1
     - east
     - High once the top's configuration shadow has been loaded after reset.
   * - `cfg_block_len`
     - in
     - 5
     - east
     - Block length N.
   * - `cfg_acq_len`
     - in
     - 16
     - east
     - Acquisition length, in observations of one subcarrier.
   * - `cfg_mu_shift`
     - in
     - 4
     - east
     - Tap step, as a right shift of the gradient.
   * - `cfg_reg_shift`
     - in
     - 4
     - east
     - Regularization weight, as a right shift. 0 turns the pull off.
   * - `cfg_r2_cma`
     - in
     - 20
     - east
     - Squared CMA radius, unsigned.
   * - `cfg_r2_rd0`, `cfg_r2_rd1`, `cfg_r2_rd2`
     - in
     - 20 each
     - east
     - Squared 16QAM radii, unsigned.

The `cfg_*` inputs are static between configuration transfers. The top drives each of them from a register.

Observation layout
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [16k+7:16k], [16k+15:16k+8]
     - x-polarization window sample k (k = 0 to 8), real and imaginary, 8 bits each
   * - [144+16k+7:144+16k], [144+16k+15:144+16k+8]
     - y-polarization window sample k, real and imaginary
   * - [297:288], [307:298]
     - x equalizer output, real and imaginary, 10 bits each
   * - [317:308], [327:318]
     - y equalizer output, real and imaginary
   * - [329:328]
     - local subcarrier tag

Tap words
~~~~~~~~~

Tap index j runs from 0 to 35: filter f = j / 9 (0 xx, 1 xy, 2 yx, 3 yy) and position k = j mod 9, with k = 4 the center tap. A master word w holds the taps below, in tap slots 0 upward. Unused slots of a beat are zero.

.. list-table::
   :header-rows: 1

   * - `LANES`
     - Words per subcarrier
     - Taps of word w
   * - 4
     - 9 (w = 0 to 8)
     - 4w to 4w+3
   * - 6
     - 6 (w = 0 to 5)
     - 6w to 6w+5
   * - 9
     - 8 (w = 0 to 7)
     - even w: 9(w/2) to 9(w/2)+4; odd w: 9(w/2)+5 to 9(w/2)+8

A tap is 12 bits per component (Q2.10, so 1.0 is 1024).

Partition behaviour
~~~~~~~~~~~~~~~~~~~

After `rst_n` rises, the partition clears its accumulators, writes identity center taps (xx and yy at 1.0) and zero elsewhere into every master word, and sends every word on the tap bus, subcarrier 0 to 3, each in word order. It then waits for `cfg_loaded` and raises `obs_ready`. From then on it accepts one observation every 36/`LANES` cycles when observations are offered back to back. Observations of one subcarrier may come in any pattern, including back to back.

Each accepted observation advances its subcarrier's block counter (0 to N-1). The observation at count c closes lane word c (c below 36/`LANES`): its gradient goes to the tap updater, which sends the new taps of that word's master words on the tap bus. When the updater is free, the beat of lane word c has `tap_valid` high 15 + c cycles after the cycle in which the closing observation is accepted, and at `LANES` = 9 the beat of its second master word follows a cycle later. A close that waits behind others is answered later, but every beat of a close comes within 23 cycles of that accept at `LANES` = 4, 20 at 6 and 21 at 9. The observation at count N-1 ends the subcarrier's Stokes block and makes one report, with `stokes_valid` high 8 cycles after the cycle in which that observation is accepted. At the top, the collector's input register holds the report 9 cycles after the accept, at every partition. This is cycle 1 of the rotation loop (specification, "Top: rotation tracker"), in which a round can close. N is taken from `cfg_block_len` at count 0, so a new block length applies from each subcarrier's next block.

Tap beats of different subcarriers may interleave. For one subcarrier and word, beats come in the order of the closes that made them. The tap bus has no back-pressure.

`rst_n` is registered on entry, so `obs_ready`, `tap_valid` and `stokes_valid` are low from the second rising edge at which `rst_n` is low until initialization has ended. A tap beat or report in flight can still appear in the cycle before that edge, complete and valid.

Top ports (`tracker_top`)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - `clk_core`
     - in
     - 1
     - 
     - Core clock, 888.9 ps.
   * - `hclk`
     - in
     - 1
     - 
     - AHB clock, 2.5 ns, asynchronous to `clk_core`.
   * - `core_rst_n`
     - in
     - 1
     - async
     - Reset of the clk_core domain, active low.
   * - `hresetn`
     - in
     - 1
     - async
     - Reset of the hclk domain, active low.
   * - `scan_en`
     - in
     - 1
     - 
     - Scan shift enable.
   * - `scan_in`, `scan_out`
     - in, out
     - 40 each
     - 
     - Bits 8p to 8p+7 are partition p's chains. Bits 32 to 37 are the top's clk_core chains and bits 38 and 39 its hclk chains.
   * - `obs<p>_valid`, `obs<p>_ready`, `obs<p>_data`
     - in, out, in
     - 1, 1, 330
     - clk_core
     - Observation port of partition p (p = 0 to 3). `obs<p>_ready` is also low while the clk_core reset synchronizer holds reset.
   * - `tap<p>_valid`, `tap<p>_data`, `tap<p>_sc`, `tap<p>_word`
     - out
     - 1, 144, 2, 4
     - clk_core
     - Tap bus of partition p. The global subcarrier of a beat is 4p + `tap<p>_sc`. `tap<p>_valid` is also low while the clk_core reset synchronizer holds reset.
   * - `ahb_hsel`
     - in
     - 1
     - hclk
     - Slave select.
   * - `ahb_haddr`
     - in
     - 8
     - hclk
     - Byte address. The slave decodes bits [7:2].
   * - `ahb_htrans`
     - in
     - 2
     - hclk
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - `ahb_hwrite`
     - in
     - 1
     - hclk
     - Write.
   * - `ahb_hsize`
     - in
     - 3
     - hclk
     - Transfer size. Only word (2) is supported.
   * - `ahb_hburst`, `ahb_hprot`
     - in
     - 3, 4
     - hclk
     - Accepted and not used. A burst is served as a sequence of single transfers.
   * - `ahb_hwdata`
     - in
     - 32
     - hclk
     - Write data.
   * - `ahb_hready`
     - in
     - 1
     - hclk
     - Previous transfer complete on the bus.
   * - `ahb_hreadyout`
     - out
     - 1
     - hclk
     - Slave ready. Low while the hclk domain is in reset. Otherwise high, with OKAY on `ahb_hresp`, in every cycle in which no transfer of this slave is in its data phase, so on a bus with no other slave `ahb_hready` can be tied to it.
   * - `ahb_hresp`
     - out
     - 1
     - hclk
     - 1 is ERROR, with the usual two-cycle response.
   * - `ahb_hrdata`
     - out
     - 32
     - hclk
     - Read data.

Register map
------------

Registers are 32 bits wide. Unused bits read as 0 and ignore writes. An address not listed reads as 0 and ignores writes, with an OKAY response (0x48 to 0xFC included). A write to a read-only register (STATUS, HIST_PTR, HIST_LO, HIST_HI or ID) is ignored, with an OKAY response. A transfer whose `ahb_hsize` is not 2 gets an ERROR response and changes nothing. Release 1.3 adds LOCK_CTRL and LOCK_STATUS and sets the ID's revision byte to 0x02 (0x01 in release 1.2), so that firmware can tell the revisions apart.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x0
     - [0] track_en: rotation tracking on. [1] capture_en: history capture on.
   * - 0x04
     - BLOCK_LEN
     - RW
     - 16
     - [4:0] block length N, from max(6, 36/`LANES`) to 16.
   * - 0x08
     - ACQ_LEN
     - RW
     - 1024
     - [15:0] observations of each subcarrier in CMA mode after reset.
   * - 0x0C
     - TAP_STEP
     - RW
     - 0x408
     - [3:0] mu_shift. [11:8] reg_shift.
   * - 0x10
     - TRACK_STEP
     - RW
     - 10
     - [4:0] track_shift.
   * - 0x14
     - R2_CMA
     - RW
     - 0x0D333
     - [19:0] squared CMA radius.
   * - 0x18, 0x1C, 0x20
     - R2_RD0 to R2_RD2
     - RW
     - 0x02000, 0x0A000, 0x12000
     - [19:0] squared 16QAM radii, in any order.
   * - 0x24
     - SC_ENABLE
     - RW
     - 0xFFFF
     - [15:0] subcarriers that take part in the rotation rounds, bit 4p+s for partition p, local subcarrier s. No round closes while it is 0.
   * - 0x28
     - STATUS
     - RO
     - 
     - [0] clk_core domain in reset, as seen from hclk. [1] configuration transfer pending, 1 from the cycle after the data phase of a configuration write until the shadow holds every value written and its acknowledge has reached the hclk side. Bit 1 reads 0 while bit 0 is 1.
   * - 0x2C
     - HIST_PTR
     - RO
     - 0x0
     - [7:0] error-power write pointer, [15:8] trace write pointer, [16] error-power ring has wrapped, [17] trace ring has wrapped, all as they were when the last history fetch was served.
   * - 0x30
     - HIST_ADDR
     - RW
     - 0x0
     - [7:0] entry, [8] buffer (0 error power, 1 trace).
   * - 0x34
     - HIST_LO
     - RO
     - 
     - Reading fetches the whole 64-bit entry that HIST_ADDR selects, returns bits [31:0] and holds bits [63:32]. While the clk_core domain runs out of reset, the read takes at most 8 wait states.
   * - 0x38
     - HIST_HI
     - RO
     - 0x0
     - Bits [63:32] of the last fetched entry.
   * - 0x3C
     - ID
     - RO
     - 0x5054_0200 + `LANES`
     - Block identifier, revision byte [15:8] (0x02) and lane count, 0x5054_0206 at `LANES` = 6.
   * - 0x40
     - LOCK_CTRL
     - RW
     - 0x0
     - [15:0] threshold T, unsigned. An update is quiet when the magnitudes of its round's means m12 and m13 are both at most T * 2^6 (specification, "Top: rotation lock detector"). [19:16] R, the quiet updates in a row that make a lock. R = 0 turns the detector off.
   * - 0x44
     - LOCK_STATUS
     - RO, bit 1 W1C
     - 0x0
     - [0] locked, as seen from hclk, up to three hclk cycles late. [1] lost, set when an update that is not quiet or a clk_core reset ends a lock, cleared by writing 1 to it. Other bits ignore writes. `locked` and the loss toggle pass separate synchronizers, so after a loss the register reads 0 for one hclk cycle, or two when the synchronizers resolve a cycle apart, before `lost` reads 1. Read it again at least two hclk cycles later before you take a 0 for a lock ended by a change of R.

History entries
~~~~~~~~~~~~~~~

Each closed round writes eight error-power entries when capture is on. Entry k of a round holds the error power of global subcarrier 2k in bits [31:0] and of 2k+1 in bits [63:32]. Each value comes from the subcarrier's latest report to reach the collector by the round's close, whether the subcarrier is enabled in SC_ENABLE or not, and is 0 until the subcarrier has reported after a clk_core reset. Each Jones update writes one trace entry when capture is on: a.re [15:0], a.im [31:16], b.re [47:32], b.im [63:48]. A round whose update is skipped (table "Transfer outcomes") writes its error-power entries and no trace entry. The capture_en bit is sampled when the round closes for its error-power entries, as track_en is, and in cycle 12 of the round's rotation loop for its trace entry (specification, "Top: rotation tracker"). A round's eight error-power entries take 16 clk_core cycles. Rounds that close while earlier rounds' entries are still being written wait, and every round's entries are written in the order of the closes. Each ring has its own 8-bit write pointer, which starts at 0 after a clk_core reset and wraps after 255. Memory contents are not cleared by reset.

Transfer outcomes
-----------------

Every case below in which two requests meet on one address or resource has the outcome given.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - BLOCK_LEN written with bits [4:0] below max(6, 36/`LANES`) or above 16. The other bits are not checked.
     - ERROR response. The register keeps its value and no transfer to the shadow starts.
   * - A configuration register written while a block is in progress
     - The register changes at once and the shadow is loaded by the next transfer. With both clocks at their rated periods, the shadow holds the value within 8 hclk cycles of the end of the write's data phase (within 7 clk_core cycles when no transfer is in flight), and STATUS[1] reads 0 within 12 hclk cycles of the end of the last write's data phase. While capture is on and two rounds' error-power entries are still to be written, the shadow holds the transfer until one round's entries are done, at most 16 clk_core cycles more. Each partition takes the block length at each subcarrier's next block start, the radii and acquisition length at the next observation, and the steps at the next tap update.
   * - Two writes before the first transfer completes
     - The next transfer carries both. The shadow never holds a mix of old and new values of one register.
   * - LOCK_CTRL written while a transfer is in flight
     - As for the other configuration registers, the register changes at once and the next transfer carries the new value to the shadow. A write to LOCK_STATUS starts no transfer.
   * - A Jones update judged while a new LOCK_CTRL value loads into the shadow
     - The detector uses the shadow's T and R in cycle 6 of the update's loop (specification, "Top: rotation tracker", loop table), so a new value applies from the first update judged after the load. R = 0 clears the run count and `locked` in the first cycle after the load, whether an update is judged or not.
   * - A tracked round that closes while a Jones update is in flight (from cycle 2 to cycle 11 of the loop of the round that started it)
     - The round closes and the history takes its error powers, but it starts no update, writes no trace entry and is not judged by the lock detector. Such rounds occur only after a change of SC_ENABLE. In release 1.2 both rounds started an update from the same J and the later update overwrote the earlier one.
   * - LOCK_STATUS written with bit 1 set in the hclk cycle in which a new loss is recorded
     - The loss wins and `lost` stays 1.
   * - History capture and a history fetch in the same cycle of the same buffer
     - Capture writes first. Capture writes a buffer at most every other cycle, so a fetch waits one clk_core cycle at most.
   * - HIST_LO read while capture is writing the entry it selects
     - The fetch returns the entry either before or after the write, never half of each. The low and high halves returned by HIST_LO and the following HIST_HI always come from one fetch.
   * - Four Stokes reports in one cycle
     - All four are taken in that cycle.
   * - A subcarrier reports twice before its round closes
     - The later report replaces the earlier one, so each subcarrier counts once in a round.
   * - A report that arrives in the cycle in which the round closes
     - A report that reaches the collector's store in the closing cycle belongs to the closing round. One that reaches it a cycle later belongs to the next round.
   * - Master memory: tap update against initialization
     - Initialization ends before `obs_ready` first rises, so no update can meet it.
   * - Master memory: two closes of one subcarrier and word in flight
     - The second reads the word only after the first has written it.
   * - Gradient closes in consecutive cycles
     - The updater buffers two closes and serves its memory reads before its writes. No gradient is lost.

Resets
------

`core_rst_n` and `hresetn` are asynchronous at the pins. Each has a synchronizer that asserts at once and releases on the second rising edge of its clock. The clk_core synchronizer's output is stretched so that each partition's `rst_n` is low for at least 16 cycles. Each domain sees the other's reset through a two-flop synchronizer, so the hclk side sees `core_rst_n` low from the second or third hclk edge after it falls, and the clk_core side sees `hresetn` from the second or third clk_core edge.

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - `core_rst_n` low, alone
     - `obs<p>_ready` falls at once. Partitions, collector, tracker, Jones registers (identity), shadow (reset values, not loaded) and history pointers with their wrapped flags reset. The hclk registers keep their values. A HIST_LO read that is waiting, or that is issued while the hclk side sees the clk_core reset, ends with ERROR, and a late acknowledge is discarded. The hclk side latches the reset, so a pulse shorter than an hclk cycle is seen too. The lock detector's run count clears, and `locked` clears from the fifth clk_core cycle of the reset, once the hclk side has seen it. The loss toggle keeps its value, and a loss that the detector judged before the reset is recorded even when it reaches the hclk side after the reset does. `lost` is set if LOCK_STATUS's `locked` reads 1 in the first hclk cycle that sees the reset, and keeps its value otherwise.
   * - `core_rst_n` rises
     - The core side sets its handshake toggles equal to the hclk side's for 4 cycles before it serves any request. The hclk side waits 4 hclk cycles after it sees the release, then sends the whole configuration once, the shadow raises `cfg_loaded`, and each partition, once initialized, raises `obs_ready`. The partitions send their initial taps. The transfer brings LOCK_CTRL back to the shadow, and a lock again needs R quiet updates.
   * - `hresetn` low, alone
     - `ahb_hreadyout` falls and no address phase is accepted. The registers take their reset values, LOCK_CTRL and `lost` included. The clk_core side ignores the request lines, keeps its shadow and keeps running, and the lock detector goes on judging updates with the shadow's LOCK_CTRL. Its loss toggle clears, and a loss in this time is not recorded.
   * - `hresetn` rises
     - `ahb_hreadyout` stays low until the synchronizer releases (two hclk edges), so a transfer offered in the first cycle after the pin rises waits and then completes normally. The hclk side waits 4 cycles, then sends the whole configuration (reset values) once, so the registers and the shadow agree again. That transfer sends R = 0, which clears the run count and `locked` once the shadow has loaded it, with no loss, so LOCK_STATUS reads 0 even if no update follows.
