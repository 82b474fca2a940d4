Polarization tracker specification
==================================

The tracker adapts the butterfly equalizer taps of the 16 digital subcarriers of an 800G coherent DSP and removes their common polarization rotation. It is built as one hardened partition, `tracker_part`, placed four times (`u_part0` in the south to `u_part3` in the north) in the top level, `tracker_top`. Each partition serves four subcarriers, time-shared. The top averages the Stokes statistics of all 16 subcarriers, tracks the common rotation as a Jones matrix and broadcasts it back to every partition. The process is ASAP7 and the core clock runs at 1.125 GHz.

Ports, registers and the outcome of every conflict are given in the interface document. This document gives the arithmetic, the schedule and the physical plan.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - `clk_core`
     - 888.9 ps
     - Partitions, collector, tracker, broadcast, shadow, history capture
   * - `hclk`
     - 2.5 ns
     - AHB-Lite slave and registers, asynchronous to `clk_core`

The modes are `func` and `shift`. In `shift`, `scan_en` is 1 and both clocks run at 10 ns.

`core_rst_n` and `hresetn` enter one synchronizer each (asynchronous assertion, release on the second edge). Every other register resets synchronously or has no reset, because the ASAP7 scan flop has no asynchronous reset. The clk_core reset is stretched to at least 16 cycles. Each domain's reset state passes into the other domain through a reset synchronizer of the same kind, which latches a pulse of any width, and a two-flop synchronizer behind it. Only the two-flop synchronizer's output is read as data, so every decision on the other domain's reset state is taken on a value that is steady at the clock edge. The values that cross from clk_core to hclk (the configuration and readback acknowledges and the lock state) hold until the fifth clk_core edge of a clk_core reset, so they never change before the hclk side sees the reset. What a reset of each domain alone does is listed in the interface document.

Fixed-point formats
-------------------

The following notation is used. `sat_n(v)` clamps v to the n-bit signed range. `rnd_k(v)` is `(v + 2^(k-1)) >>> k` for k above 0 and v for k = 0, where `>>>` is an arithmetic shift, so halves round up. Products are exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Window sample
     - 8-bit complex integer
   * - Equalizer output
     - 10-bit complex integer
   * - Error
     - 10-bit complex integer, saturated
   * - Gradient accumulator
     - 23-bit complex integer
   * - Master tap
     - 20-bit complex, Q2.18 (1.0 is 2^18)
   * - Output tap
     - 12-bit complex, Q2.10
   * - Jones entry
     - 16-bit complex, Q1.14 (1.0 is 16384)
   * - Stokes product sum
     - 32-bit integer

Error unit
----------

For each polarization p (output o, the x or y equalizer output of the observation):

1. `pw = o.re^2 + o.im^2` (20 bits, unsigned).
2. R2 is `cfg_r2_cma` in CMA mode. In radius-directed mode it is the one of `cfg_r2_rd0` to `cfg_r2_rd2` with the least `|pw - R2|`, the lower index on a tie.
3. `d = pw - R2` (21 bits, signed).
4. `e.re = sat_10(rnd_14(o.re * d))`, `e.im = sat_10(rnd_14(o.im * d))`.

With this sign the updater's subtraction is a descent step. A subcarrier is in CMA mode for its first `cfg_acq_len` observations after reset (observation index k from 0, CMA while k < `cfg_acq_len`), and in radius-directed mode afterwards. The acquisition counter of each subcarrier saturates and is cleared only by reset.

The error power of an observation is `|e_x|^2 + |e_y|^2`.

The radii must match the level of the equalizer outputs, because the center-tap pull holds the taps near 1.0. The reset values suit outputs whose 16QAM levels are +-64 and +-192 (a window level of 16 with an equalizer gain of 4). For 16QAM, `cfg_r2_cma` should be 1.32 times `cfg_r2_rd1`. At this level the largest CMA error is about 230, inside the 10-bit range.

Gradient lanes
--------------

The 36 taps of one subcarrier are indexed j = 9f + k (filter f: 0 xx, 1 xy, 2 yx, 3 yy; position k from 0 to 8). The gradient term of tap j for one observation is `g = err * conj(s)` with `err` the x error for f = 0 or 1 and the y error for f = 2 or 3, and `s` the x window sample k for f = 0 or 2 and the y window sample k for f = 1 or 3:

- `g.re = err.re * s.re + err.im * s.im`
- `g.im = err.im * s.re - err.re * s.im`

Each term is at most 2^17 in magnitude, so 16 of them fit the 23-bit accumulator exactly.

With L = `LANES`, an observation takes W = 36/L cycles. In cycle c of an observation (c from 0 to W-1), lane l handles tap j = Lc + l. The L taps of cycle c form lane word c. Lane l keeps its accumulators in its own 1R1W 64x64 register file at address {subcarrier, c}, with the real part in bits [22:0] and the imaginary part in bits [45:23].

The accumulator loop takes three cycles: read, add, write. The add of the 23-bit complex sum is in the middle cycle and begins at the register file's output. The same address is used again no sooner than W cycles later (W is at least 4), so the loop needs no bypass. An assertion in the lane checks that no read meets a pending write to its address.

Block close
-----------

Each subcarrier has a block counter that runs from 0 to N-1, where N is taken from `cfg_block_len` whenever the counter is 0. The observation at count c closes lane word c for c below W: the sum including that observation's terms goes to the tap updater, and zero is written back in its place. The observation at count N-1 also ends the subcarrier's Stokes block. The legal block lengths, max(6, W) to 16, make every lane word close exactly once per block and at most one close per observation.

Tap updater
-----------

A close carries the L gradient sums of one lane word and its subcarrier. The updater holds two closes, so two closes in consecutive cycles lose nothing. For each master word that the lane word covers (one word at L = 4 and 6, two at L = 9), it reads the word, updates every tap in it and writes it back, and sends the new taps on the tap bus as one beat. The master memory is a single-port 64x256 at address {subcarrier, word}, with tap slot i in bits [40i+19:40i] (real) and [40i+39:40i+20] (imaginary).

For each tap j with master value m and gradient sum G:

1. `m1 = sat_20(m - rnd_mu(G))`, with mu = `cfg_mu_shift`, per component.
2. For a center tap (k = 4) and `cfg_reg_shift` = r above 0: `m2 = sat_20(m1 + rnd_r(T - m1))`, with T the Jones entry of the tap's filter shifted left by 4 bits (Q1.14 to Q2.18). Otherwise `m2 = m1`.
3. The tap sent is `sat_12(rnd_8(m2))`.

The Jones entry used is the one held in the partition's Jones register when the update is computed, two cycles before the update's beat is on the tap bus.

Stokes accumulator
------------------

For each observation, with x and y the two equalizer outputs:

- `S1 = |x|^2 - |y|^2`
- `S2 = 2 (x.re y.re + x.im y.im)`
- `S3 = 2 (x.im y.re - x.re y.im)`

The plain means of S1 to S3 are zero for any unitary rotation of two independent, equal-power tributaries, so the accumulator sums the second-order products instead: `p12 = rnd_16(S1 S2)`, `p13 = rnd_16(S1 S3)` and `p23 = rnd_16(S2 S3)`, and the error power. Each sum is 32 bits and starts at 0 with each block. At the end of a subcarrier's block the partition sends one report and clears the sums. For 16QAM, p12 and p13 change to first order with a common rotation about S3 and S2. A rotation about S1 is a relative phase, which is not observable here and is left to carrier recovery.

Top: Stokes collector
---------------------

Each partition's report is registered in an input register opposite its east edge, so four reports in one cycle are all taken. The collector keeps the latest report of each of the 16 subcarriers. A later report of a subcarrier replaces the earlier one until the round closes. A round closes in the cycle in which every subcarrier enabled in SC_ENABLE has reported at least once since the last close. No round closes while SC_ENABLE is 0. In the next cycle the round's four partial sums of p12 and p13 are registered from the stored reports of the enabled subcarriers, and the reported flags are cleared, except for reports that are stored in that same cycle. A copy of the latest error powers of all 16 subcarriers, enabled or not, is registered in the same cycle for the history.

Top: rotation tracker
---------------------

The tracker holds J = [[a, -b*], [b, a*]] with a and b in Q1.14, reset to a = 1, b = 0. For each closed round with track_en set that starts an update (see the end of this section):

1. `m12 = (sum12 * q(n)) >>> 16` and `m13 = (sum13 * q(n)) >>> 16`, where the sums run over the n enabled subcarriers (36 bits) and `q(n) = round(65536 / n)` (17 bits).
2. `delta.re = sat_16(rnd_s(m12))` and `delta.im = sat_16(-rnd_s(m13))`, with s = track_shift.
3. `a1 = a - rnd_14(conj(delta) b)` and `b1 = b + rnd_14(delta a)`, each complex product rounded per component (19 bits signed per component).
4. `nrm = rnd_14(|a1|^2 + |b1|^2)` (23 bits unsigned) and `k = (3 * 16384 - nrm) >>> 1` (23 bits signed), one Newton step of renormalization.
5. `a = sat_16(rnd_14(a1 k))` and `b = sat_16(rnd_14(b1 k))`.

The broadcast entries are xx = a, xy = -b*, yx = b and yy = a*, with each negation saturated to 16 bits. With this sign convention the loop removes a common rotation about S2 or S3. The reference model shows it removing a 10-degree rotation about each.

The rotation loop, from a partition's Stokes output register to the new Jones matrix in all four partitions' input registers, closes in 14 cycles, which is the limit. The architecture plan budgeted 13, with 7 cycles for the update and renormalization. Exact arithmetic at 888.9 ps needs 8, so the spare cycle is used.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded
   * - 1
     - Collector input register. The round closes in this cycle, and its store view includes the report.
   * - 2
     - Four partial sums of four subcarriers each, enabled count, store write
   * - 3
     - 36-bit totals and q(n)
   * - 4
     - Partial products of sum times q(n)
   * - 5
     - Products joined with the rounding term. The mean's shift by 16 and rnd_s fold into one shift by s + 16.
   * - 6
     - delta, saturated
   * - 7
     - Partial products of delta times a and b
   * - 8
     - a1 and b1
   * - 9
     - Squares of a1 and b1
   * - 10
     - k
   * - 11
     - Partial products of a1 and b1 times k
   * - 12
     - New a and b in the tracker's Jones register
   * - 13
     - Per-partition Jones output register (`jones_valid` at the partition ports)
   * - 14
     - Partition's Jones input register

An assertion in the top checks that no loop takes more than 14 cycles. track_en is sampled when the round closes. After a clk_core reset the output registers hold the identity and no broadcast is sent until the first update.

Normally each update has finished long before the next round closes (section "Later work: a time-shared rotation tracker"). Only a change of SC_ENABLE can close rounds sooner, because the collector closes a round on its stored reports as soon as the new enables apply, and the next report can close another one cycle later. From release 1.3 on, a tracked round that closes while an update is in flight, that is in cycles 2 to 11 of the round that started it (cycle 11 being the last before J is loaded), starts no update. The collector closes it and the history takes its error powers as for any other round, but its update is skipped, it writes no trace entry and the lock detector sees nothing of it. A tracked round that closes 11 or more cycles after the round of the last update starts one, so updates start at least 11 cycles apart and each starts from the J that the previous one wrote. The skipped round's statistics were gathered mostly before the pending correction took effect, and the next round measures what is left.

Release 1.2 has the fault that this rule removes. Two tracked rounds that close one cycle apart both copy J in their cycle 6, before the first update loads its J in cycle 12, so both updates start from the same J and the later one, loaded a cycle after the earlier, overwrites its result.

Top: rotation lock detector
---------------------------

Release 1.3 (ID revision byte 0x02) adds to the top a detector that tells firmware when the rotation loop has settled and whether a settled loop has been disturbed since. The ports of both levels do not change. LOCK_CTRL sets a threshold T (16 bits, unsigned) and a run length R (4 bits), and LOCK_STATUS shows `locked` and a sticky `lost` (interface document, register map). Both reset to 0, which turns the detector off, so a design that never writes LOCK_CTRL behaves as release 1.2 apart from the overlap rule of the tracker.

Every update is judged on its round's means m12 and m13, as step 1 of the tracker forms them, before the shift by track_shift and without its rounding term. The update is quiet when `|m12| <= T * 2^K` and `|m13| <= T * 2^K`, with K = 6. The means do not depend on track_shift, so the meaning of a lock stays the same when you change TRACK_STEP. A test on delta would change with it. With a limit of 64 on delta, a loop that is locked at shift 10 and then moved to shift 14 would see a mean of 500,000 as a delta of 31 and call it quiet.

The detector has a run count of 4 bits that saturates at 15, `locked` and a loss toggle. They are on the ungated clk_core and reset with the clk_core domain.

.. list-table::
   :header-rows: 1

   * - Event
     - Run count
     - `locked`
     - Loss toggle
   * - R = 0 in the shadow, in every cycle with or without an update
     - 0
     - 0
     - kept
   * - Quiet update
     - count + 1, at most 15
     - 1 when the new count is at least R, else 0
     - kept
   * - Update that is not quiet, `locked` at 1
     - 0
     - 0
     - flips
   * - Update that is not quiet, `locked` at 0
     - 0
     - 0
     - kept
   * - No update (also while track_en is 0)
     - kept
     - kept
     - kept

The count is kept across a change of T or of a non-zero R, so raising R above the count lets `locked` fall at the next quiet update without a loss. The detector keeps its own copy of the update's track_shift, taken when the tracker takes it for its partial products in cycle 4. Its register stage loads in cycle 6 from the join stage's totals of cycle 5, with the rounding term taken back out exactly: a valid bit, strobed by the update's own stage valid, and for each mean its low 23 bits and whether the bits above them extend its sign, since no limit reaches 2^22. The quiet test uses the shadow's T in cycle 6 and the count its R in cycle 6, and the count, `locked` and the toggle load in cycle 7. The detector adds no cycle to the loop. Of the loop's data registers only the two totals of cycle 5 gain a load, and the detector reads the stage valids of cycles 4 and 6.

The hclk side takes `locked` through a two-flop synchronizer, so LOCK_STATUS shows it up to three hclk cycles late. The loss toggle passes a two-flop synchronizer of its own, and a copy register follows the synchronized toggle in every hclk cycle. `lost` is set when the two differ while the hclk side is ready (its settle counter after either reset is at 4), or after a clk_core reset that came while it was ready, and also in the first hclk cycle that sees the clk_core reset if the synchronized `locked` reads 1 then. A clk_core reset that ends a lock is a loss to firmware. The toggle keeps its value through a clk_core reset and clears with the hclk reset, so no reset flips it, and a flip just before a clk_core reset still reaches the copy. The hclk side sees the clk_core reset two or three hclk edges after it falls, and `locked` holds until the fifth clk_core edge of the reset, at least 3.56 ns after the fall. Its own synchronizer then adds two or three hclk edges, so a lock that the reset ends still reads `locked` = 1 in the first hclk cycle that sees the reset, and sets `lost`, unless the reset's first synchronizer stage takes over 1 ns to resolve.

No loss is missed by the hclk side's sampling. Updates start at least 11 clk_core cycles (9.78 ns) apart, and two losses need three updates (loss, relock, loss), so two flips of the toggle are at least 22 cycles (19.6 ns) apart, almost 8 hclk periods. The hclk side needs the toggle steady for one hclk period (2.5 ns) plus its setup to sample it, and it compares it with its copy in every cycle. Such short spacings occur only after changes of SC_ENABLE. Each change needs a shadow load, and loads are at least three hclk cycles apart (request toggle, two-flop synchronizer, acknowledge).

Choice of K
~~~~~~~~~~~

K follows from the means of the reference model's closed-loop rotation case: 16 subcarriers, a 10-degree rotation about S2 and one about S3, noise 0.5, radius-directed mode, track_shift 10 and 80 rounds each, as the model test lock_closed_loop_rotation prints them. The figures are the larger of `|m12|` and `|m13|` of each update.

.. list-table::
   :header-rows: 1

   * - State of the loop
     - Means
   * - Settled, updates 40 to 79 of both runs
     - 2,056 to 61,367, median 30,668
   * - 10 degrees, first four updates of both runs
     - 68,752 to 150,065
   * - 10 degrees, tracking off, 30 rounds of each axis
     - 38,223 to 144,612, median 93,642

With K = 6, T * 2^K spans 0 to 4,194,240 in steps of 64. A limit between the settled and the disturbed means, such as T = 1,000 (64,000), is set to 0.1%, and the largest limit is about 45 times the disturbed median, which leaves room for higher signal levels (the means grow with the fourth power of the level). At T = 1,000 and R = 4 the two runs lock for good in blocks 25 (S2) and 29 (S3) and hold the lock to the end, each after one lock gained and lost during the pull-in. Note that one update does not separate the two states cleanly, since 7 of the 60 rounds with tracking off were at or below 64,000. A loss needs one update above the limit, while a lock needs R quiet updates in a row.

Saturated delta
~~~~~~~~~~~~~~~

delta saturates only where `|m| >= (2^15 - 0.5) * 2^s`, with s = track_shift. The largest limit is (2^16 - 1) * 2^6 = (2^15 - 0.5) * 2^7 = 4,194,240, so at track_shift 8 or more an update whose delta saturates is never quiet, at any T. At track_shift 7 the mean 4,194,240 is both saturated and quiet at T = 0xFFFF. The model test e5_saturated_delta_never_quiet checks the bound for track_shift 0 to 20. The bound covers saturated deltas only. A loop that diverges without saturating can be judged quiet at a large T. With the tracker's sign reversed, the model's rotation case about S3 shows means of 79,171 to 325,619 in 30 rounds and locks at T = 0xFFFF (model test lock_diverging_loop_at_largest_threshold). You must therefore set T below the disturbance that the detector is to catch.

Top: configuration and history
------------------------------

The hclk side sends the configuration registers to the clk_core shadow as one bundle by a request toggle, a two-flop synchronizer and an acknowledge toggle back. The core side compares the synchronized request with its acknowledge, loads the whole bundle when they differ, and sets the acknowledge equal. A bundle is sent after a register write, and once after either domain leaves reset, when the two toggles agree. The shadow drives each partition's `cfg_*` inputs from its own register.

History capture writes the two single-port 256x64 rings, capture first and a readback at most one cycle later. A readback is served by the same toggle scheme in both directions and fetches the whole 64-bit entry.

A round's error-power entries are written one every other cycle, 16 cycles a round, so that a readback waits at most one cycle. The error powers of each round that closes with capture on are copied into one of three slots (512 registers each, behind a gate of their own), and the slots are written oldest first, back to back. Reports close rounds at least one subcarrier's block apart (24 cycles at `LANES` = 9, 36 at 6), but a shadow load that changes SC_ENABLE can close a round at once. The shadow therefore loads only while at most one round waits or is written, so the round of a load and the round of one report always find a free slot. An assertion checks that no round with capture on closes while every slot is taken.

Clock gating
------------

Each partition has one root clock gate beside its clock pin. Its enable comes from a register on the ungated trunk, set one cycle ahead from `obs_valid`, the pipeline occupancy, a pending close or update, a Stokes report, `jones_valid` and the registered reset, and reset to 1. Leaf gates under it cover the window registers, each lane, the updater and the Stokes accumulator. Registers that first capture a valid-only input (`jones_valid`, the collector's inputs, the history inputs) are on the ungated trunk or behind a leaf gate enabled directly by that valid. Every gate is an ICGx1_ASAP7_75t_R behind a wrapper with its test enable on `scan_en`.

At the top, every data register that does not load each cycle is behind a gate. The tracker, the collector's store and the history capture have gates enabled a cycle ahead from a register reset to 1, and so has each partition's copy of the Jones matrix in the broadcast, enabled from `update_next`. Each partition's collector input registers are behind a gate enabled directly by that partition's `stokes_valid`, and the collector's decode registers behind one enabled by any `stokes_valid` or the collector's registered enable. The configuration shadow's fields are behind gates enabled in reset and while the synchronized request differs from the acknowledge, and the history's fetched entry behind one enabled by its busy register. On `hclk`, the register file, the configuration bundle and the fetched history entry are gated in their write, send and fetch phases. What stays on the ungated clocks is control: the reset and synchronizer registers, the valid pipelines, the gate enables, and the state, toggles and counters of the handshakes.

Floorplan, power and budgets
----------------------------

Inside the partition the data flows west to east. The observation and tap pins are on the west edge, the six accumulator register files stand in a row along the south edge (R0, a 5 um pin channel west of each, each lane's logic north of its memory), the master tap memory is in the north-east corner with its pins facing west toward the updater, and the Stokes, Jones, configuration, clock, reset and scan pins are on the east edge. The clock pin and the root gate are at the middle of the east edge. At `LANES` = 9 the floorplan opens a second row of register files, since a row holds six at most.

The four partitions stand in a column at the west edge of the top, `u_part0` and `u_part2` R0, `u_part1` and `u_part3` MX. The channels between them are 10.80, 9.72 and 10.80 um: the partition's height is an even number of rows, so both orientations share rail order, and each copy is put on the row and M4 track grid, which moves the MX copies by one row pitch. The limit is 12 um. The spine east of the column holds the top logic, with each partition's boundary registers beside it, and the history memories stand on the east edge, R0, pins facing west.

The static drop limit is 3% of the supply at 1.25 times the peak workload's power, so 2.4% at the peak. The drops of the two levels add, so the partition takes 0.8% and the top 1.6%, each per rail at the peak's power. The peak is the sustained window of the testbench's workload run, from `sustain_start_ns` to `sustain_end_ns` as the run prints them (390 to 3,490 ns). In that window every partition has taken at least 40 observations and takes one every 6 cycles, and rotation tracking and history capture are on (CTRL = 0x3). Each subcarrier sees about 220 random observations in the whole run, well inside the 1,024 of ACQ_LEN at its reset value, so all 16 stay in acquisition (constant-modulus error) with every tap far from convergence. Sign-off's power check takes its activity over that window alone, not over the whole run with its start-up, drain, idle window and history sweep, which gave about half the power.

The memories count at the estimates of the requirements, at clk_core: 1 mW for each 64x64 register file, 3 mW for the 64x256 and 1.5 mW for each 256x64, so 9 mW a partition. The placeholder views of these memories also carry power tables (5.2 mW for each register file at the peak), which sign-off would add to the estimates. The first full pass counted both, averaged over the whole run: 26.7 mW of the partition's 34.3 mW went to its memories, against the estimates' 9 mW. Power and drop analysis therefore read copies of the views without their power tables (`make macro-views`). Sign-off adds each estimate to what such a copy still gives, which is the memory's leakage (128.9 uW) and the switching power of the nets that the memory drives. In the partition runs of releases 1.0 and 1.1 the seven memories drew 10.24 mW, 1.24 mW above their estimates.

The partition's grid has M5 straps of 0.12 um at a 10.8 um pitch and M6 straps of 0.288 um at 6.48 um, chosen as the coarsest pair that met 0.8% at an estimated 50 mW. One more M6 pair lies over the lowest rows above the accumulator memories, because the regular M6 strap below those rows lies over the memories, out of reach of the core's M5 straps, and the memory clock buffers stand on the core's M5 straps. The top adds M7 straps of 0.544 um with a VDD and VSS pair every 5 um over the partitions' M6 pins and M8 and M9 meshes of 1.8 um straps with a VDD and VSS pair every 6 um, fed only at flip-chip bumps on a 50 um pitch, VDD and VSS alternating. The flow's README files give the full derivations, and the README's target table gives the drops at the peak.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the level
     - Reason
   * - Top `obs*`, `tap*`
     - 380 ps
     - The equalizer is adjacent.
   * - Top `ahb_*`
     - 1.25 ns on hclk
     - Fabric timing.
   * - Partition west ports
     - 420 ps
     - 380 ps at the top pin plus 40 ps of top wire and buffer.
   * - Partition east ports
     - 55% of the period (489 ps)
     - Every east port is registered inside the partition, and the top's registers face it across the spine.
   * - Scan ports
     - 30% of the period
     - Adjacent blocks in shift.

Every budget counts from the mean clock arrival at the registers of its level. The top's tree therefore drives each partition's clock pin early by that partition's insertion delay, as its Liberty view gives it. A partition's scan inputs also hold against an arrival 25 ps before its mean, because at the fast corner the top's registers run ahead of the partition's. The top's functional constraints hold `scan_en` at 0 and the shift constraints of both levels hold it at 1, so the top times it as data in neither mode. Only the partition's functional constraints time it, with the scan ports' budget. Its settling time is an open item (integration notes, "Limitations and open items").

Planned size
------------

The architecture plan estimated about 25,000 standard cells a partition and about 116,000 for the whole tracker. Trial synthesis at `LANES` = 6 corrected the plan to about 35,000 cells a partition and 38,000 at the top, about 177,000 in all, 53% above the first estimate. `LANES` = 4 is the only lane count near the first estimate, and it takes 9 cycles per observation against the goal of 6.0, so `LANES` = 6 is kept. Nothing was added to the function or cut from it to move the count. The table gives the cells of release 1.2's synthesis. Release 1.3 synthesizes to 34,940 cells a partition (8 more registers in the tap updater) and 39,232 at the top (7,185 registers), about 179,000 in all, with the lock detector and the history's three slots of 512 registers in place of the collector's single copy.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Corrected plan
     - Synthesized
   * - `tracker_part`
     - 25,000
     - 35,000
     - 34,710
   * - `tracker_top`, without its partitions
     - about 16,000
     - 38,000
     - 38,387
   * - Whole tracker
     - about 116,000
     - about 177,000
     - 177,227

The synthesized counts are the standard cells of the netlists that the whole sign-off runs of commit 905c732 read, memories left out. The size check of sign-off keeps its locked planned sizes of 50,000 cells for the partition and 32,000 for the top, and allows 1.5 times each. In those runs it counted 34,700 of 75,000 and 38,327 of 48,000 cells, buffers and ties aside. Note that the top's corrected plan is above its locked planned size, and inside 1.5 times it.

The cells are counted by module in a hierarchical synthesis of the same RTL with the flow's synthesis script and settings, every module kept and the logic optimized across module borders. Its totals, 34,710 and 38,387 cells, and its areas equal those of the flow's flat netlists, so the table below shows where the flow's cells go.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Registers
   * - `tracker_part`
     - Input holding register, two window buffers and the partition's control
     - 2,976
     - 1,359
   * -
     - Six gradient lanes, with their register-file ports and clock gates (1,367 to 1,388 cells each)
     - 8,261
     - 1,344
   * -
     - Tap updater, with the master memory's ports
     - 10,659
     - 1,803
   * -
     - Stokes accumulator
     - 8,554
     - 891
   * -
     - Error unit
     - 4,252
     - 484
   * -
     - Root and trunk clock gates
     - 8
     - 0
   * - `tracker_top`
     - Rotation tracker, eight arithmetic stages and the Jones register
     - 19,709
     - 1,630
   * -
     - Stokes collector, with the store of 16 reports of three 32-bit sums (1,536 registers)
     - 13,103
     - 2,889
   * -
     - Broadcast registers
     - 1,183
     - 516
   * -
     - AHB-Lite slave and registers
     - 1,123
     - 385
   * -
     - Configuration shadow
     - 1,065
     - 469
   * -
     - History capture
     - 643
     - 111
   * -
     - Reset synchronizers and stretch
     - 24
     - 16
   * -
     - Port gates and buffers
     - 1,537
     - 0

In the partition, 906 of the 1,359 registers in the first row are the 330-bit holding register and the two 288-bit window buffers. At the top, the rotation tracker and the collector take 85% of the cells.

Later work: a time-shared rotation tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the rotation tracker works in one cycle of a round. At `LANES` = 6 a round closes at most once every 36 cycles, because the subcarrier that closed the last round must finish another block of at least six observations, one every six cycles. Only a change of SC_ENABLE can close a round sooner. So in any cycle at most one stage is busy, and the four multiplier stages (cycles 4, 7, 9 and 11 of the loop) could share one multiplier array, each still taking one cycle, which keeps the loop at 14 cycles. Counting each combinational cell with the register stage that it feeds, in the hierarchical synthesis above, these stages hold the cells below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Products
     - Cells
     - Registers
     - Combinational cells
   * - 4
     - 8 of 18 x 9 bits (sums times q(n))
     - 3,136
     - 201
     - 2,935
   * - 7
     - 16 of 16 x 9 bits (delta times a and b)
     - 5,324
     - 400
     - 4,924
   * - 9
     - 4 squares of 19 bits
     - 2,234
     - 220
     - 2,014
   * - 11
     - 12 of 19 x 9 bits (a1 and b1 times k)
     - 4,872
     - 304
     - 4,568
   * - Total
     -
     - 15,566
     - 1,125
     - 14,441

An array of sixteen 19 x 9-bit products serves all four stages, since a 19-bit square splits into three such products as cycle 11 already does. Scaled from cycle 7's array by 19/16, it takes about 4,924 x 19/16 = 5,850 cells. Its operands, 16 x (19 + 9) = 448 bits from four sources, need multiplexers of about two cells a bit, about 900 cells. The stage registers and adders stay. The estimate of the recovered area is therefore 14,441 - 5,850 - 900 = about 7,700 cells, 20% of the top and 4% of the whole tracker. It was not synthesized. From release 1.3 on, a round that closes while an update is in flight starts no update, so the shared array would never serve two updates at once. Whether the multiplexers fit the period was not examined: the tracker holds the top's worst setup path, +44.9 ps from `a1_re` to `square_ar`, in the whole sign-off run of commit 905c732.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit 1f913f1. Later changes to the RTL, the testbench and the model are patches in `eco/`, which the build applies in order to a copy of the frozen files, so the frozen files stay as they are. Release 1.3's patches add the rotation lock detector and the tracker's rule for overlapping rounds (sections "Top: rotation tracker" and "Top: rotation lock detector"), change the ID's revision byte to 0x02, take both of a tap update's steps at its issue, queue the rounds' error powers for the history, and pass each domain's reset state to the other through a two-flop synchronizer. Both levels of release 1.3 are laid out again from the patched sources, inside the frozen outlines. One earlier change touches only simulation checks: the partition's two assertions (a read against a pending write in the gradient lane, a lost close in the tap updater) arm once their unit has seen the reset, so that they stay quiet from the random and all-ones starts of the gate-level runs before the reset reaches the partition. The flag feeds only the assertions, and synthesis gives byte-identical netlists of both levels with and without it. The outlines below follow from the frozen RTL's synthesized area at 54% starting utilization and a 1.5:1 partition, and from the column of four partitions with 10 um channels and a 35 um spine at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - `tracker_part`
     - 100.440 x 149.580
     - 15,024
     - 98.280 x 147.420
     - 14,488
   * - `tracker_top`
     - 145.206 x 633.960
     - 92,055
     - 140.886 x 629.640
     - 88,707

The partition's core holds 4,860 um2 of synthesized cells and 2,961 um2 of memories, so 7,821 um2 at 54% gives 14,483 um2, rounded up to whole rows (546 rows of 0.27 um) and sites. The top's height is four partitions of 149.58 um, three channels (10.80, 9.72 and 10.80 um, set by the row and track grid of the R0 and MX copies) and the core margins. Its width is the 5.4 um column west of the partitions, a partition, the 35 um spine and the margins.
