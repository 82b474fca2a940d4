# Polarization tracker

This repository holds the Stokes-space polarization tracker of a 16-subcarrier coherent DSP, in ASAP7 at 1.125 GHz. One hardened partition, `tracker_part`, adapts the butterfly equalizer taps of four subcarriers and reports their second-order Stokes statistics. It is placed four times under the top level, `tracker_top`, which averages the statistics of all 16 subcarriers, tracks the common polarization rotation as a Jones matrix, broadcasts it back to the partitions, keeps two history buffers and has an AHB-Lite register interface. Both levels are routed to GDS, and the current layout is release 1.2. Release 1.3, a functional ECO on release 1.2's routed top that adds a rotation lock detector, is in development: its layout and a whole sign-off run of it exist, its release run does not yet (section "Release 1.3"). **The design is not signed off**: both whole sign-off runs end OPEN. The partition passes every check but its all-module mutant bar, whose six survivors no input can reach and which the sign-off command's proof cannot decide, and the top passes every check but its levels check, which needs the partition's PASS. Both are `tool:` rows in `signoff/pending`, with the project's own proof standing in, and every own check passes. The open items are listed below.

![Top level, routed: four partitions in a column, the spine to their east with the two history memories named](doc/images/tracker_top_routed.png)

The routed partition is in `doc/images/tracker_part_routed.png`, and the drop maps of both levels at 1.25 times the peak are `doc/images/tracker_part.ir_VDD.png`, `tracker_top.ir_VDD.png` and their VSS twins.

## Targets

Figures come from release 1.2: `make signoff` on a clean clone of commit b9e19ed, which built both levels, ran the sign-off command on each ("partition run", "top run") and then the project's own checks (`runs/release_1.2.rst`). The peak is the workload's sustained window (390.1 to 3,490.1 ns of the workload run), over which sign-off takes its power.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 | partition +17.6 ps; top +42.2 ps; flat +17.6 ps | partition run, top run, flat timing |
| Hold, SS and FF, func and shift | slack >= 0 | partition +13.3 ps (FF); top +5.4 ps (FF); flat +5.4 ps (FF) | partition run, top run, flat timing |
| Shift mode setup at 10 ns | slack >= 0 | partition +6.31 ns; top +6.15 ns; flat +6.15 ns | partition run, top run, flat timing |
| Static IR drop at the peak, per level | partition 0.8%, top 1.6% per rail | partition 0.71% (VDD) and 0.61% (VSS); top 0.84% and 0.89% | partition run, top run |
| Static IR drop at 1.25 x the peak, both levels added | 3% per rail | 1.94% on VDD, 1.87% on VSS | own check on both runs |
| Power at the peak | none | partition 25.8 mW (10.24 mW of it the memories, sign-off's `macro_power_mw`); top 108.2 mW with its partitions | partition run, top run |
| Idle standard-cell power | 15% of sustained | 5.1% in all (3.26 of 63.79 mW): each partition 3.2%, the top's own cells 77.5% (1.28 of 1.65 mW) | own check on the release build |
| SLVT share of cells | 32% | partition 8.6%, top 18.0%, 10.7% in all | own check on the final netlists |
| Partition starting utilization | 54% | 54.0% (60.5% routed) | flow, partition run |
| Channels between partitions | 12 um | 10.80, 9.72, 10.80 um | channel check |
| Observation interval | 6.0 cycles | 6.000 | bench workload run |
| Rotation loop | 14 cycles | 14, asserted in every run | RTL assertion |
| Cells (plan: about 116,000) | 1.5 x planned size per level | partition 34,710 synthesized (limit 75,000), top 38,300 (limit 48,000), 177,140 in all; 205,503 placed | partition run, top run |
| Coverage | 90% lines and branches | partition 100% / 99.3%, top 99.8% / 98.4% | partition run, top run |
| Mutants | 26 of 30 and 14 of 20 | partition 24 (open, `tool:` row) and 18; top 28 and 17 | partition run, top run |
| DRC, LVS, routing | no marker | clean at both levels | partition run, top run |
| Top Liberty view against flat timing | no port arc faster (0.5 ps tolerance) | none faster at SS or FF; tightest 0.00 ps (`scan_en`, SS) and -0.06 ps (`ahb_hrdata[5]`, FF) | own check on the release build |
| Partition views against flat timing | view at most 4 ps (hold) and 5 ps (setup) above flat at each input pin group | within 1.3 ps at every group for hold (scan inputs; 0.1 ps elsewhere) and 0.1 ps for setup | own check on the release build |

The partition's seven memories draw 10.24 mW in the partition run, not the 9 mW of the specification's estimates (1 mW for each of the six register files and 3 mW for the tap memory). Sign-off adds each estimate to what the memory's view still gives once its power tables are removed. That is 128.9 uW of leakage for each memory (0.90 mW in all), and the switching power of the nets that the memory drives, which the timer books to their driver. The remaining 0.33 mW is taken to be that switching, because the top's two history memories, which the workload only writes in its window, come to their estimates and leakage within 0.001 mW (3.26 mW). These parts were worked out from the power figures of both runs and the idle check's standard-cell comparison in the release record, and from the memories' views, not read from sign-off's report of each instance.

## What is closed and what is open

Closed at the partition: timing in both modes at every corner, the drop at the peak (0.71% on VDD and 0.61% on VSS, against 0.8%), clocks, electrical rules, DRC, LVS, routing, equivalence with the synthesized netlist and the RTL, crossings, coverage, power, the gate-level runs, the committed views (rebuilt) and the control mutant draw. Open at the partition: the all-module mutant bar, 24 of 30 against 26. The six survivors change no output at `LANES` = 6 under any input, and the sign-off command's proof leaves them undecided: in the whole run every one of the six proofs again ended at its limit of 8 time frames. The project's own unbounded proof (`make check-mutant-proof`) shows each one equivalent at the partition's ports. The row in `signoff/pending` starts with `tool:`.

Closed at the top: timing, clocks, the drop at the peak (0.84% on VDD and 0.89% on VSS, against 1.6%), electrical rules, DRC, LVS, routing, equivalence, crossings, coverage, power, the gate-level runs, the committed views and both mutant draws. Open at the top: the levels check, which needs the partition's run to say PASS, so it waits on the partition's `tool:` row.

The release runs (`signoff run --release`, where nothing may be open and the partition testbench does not count) end FAIL on the same items: the partition on its all-module bar (24 of 30; 29 checks passed, and the record check found every figure within 2% of `runs/signoff.csv`, 19 of 19), and the top on its levels check alone (30 checks passed, record 20 of 20).

Closed in the project's own checks, all of which passed in the release build: the drop of both levels added at 1.25 times the peak, the SLVT share, scan shift through all 8 partition chains and 40 top chains, the four-state reset check, flat timing across the hierarchy in both modes at SS and FF on both levels' parasitics stitched into one SPEF (worst +5.4 ps, hold at FF), the partition views against flat timing at every input pin group, the idle power, and the top's Liberty view against flat timing. Both levels' views and every routed stage of the flow are timed on parasitics extracted as sign-off extracts them, and the top view's setup checks carry a guard band of 3 ps for the table error of the partition's view inside it (`runs/liberty_views.rst`).

Weaknesses that stay listed: the top's flow reads its worst setup path 7.9 ps below sign-off's, because the layout tool's delay calculation adds a delay for a gate's inputs that switch together (7.3 ps at one OA332 of that path) and sign-off's timer does not; no setting of the tool was found that leaves it out (section "Release 1.2"). The partition's input ports still take hold buffers (1,088 of its 1,876, up from 983 of 1,565 in release 1.1, since its ECO now sees the port budgets as sign-off does), because the port skew limit bounds how early their capture registers can be clocked. The partition's tree still reaches its ungated configuration registers through a chain of single-fanout buffers, and its results move with small changes of its inputs. The partition's views give each pin's wire to the top's driver as a lumped load, so at the scan inputs the top reads hold up to 1.3 ps (5.3 ps at one pin) better through the view than flat; the top asks 4 ps more hold at the partitions' pins for it. The top's own cells idle at most of their sustained power, most of it in the clock network, which keeps toggling to reach the partitions' clock pins, whose root gates are inside the partitions. The top's RTL repeats its clock-gate enable register in three units, and the scan and SLVT checks' bad-input netlists in `tests/cases/` repeat each other's header lines.

At synthesis the design is 53% above the plan's first cell estimate (4 x 34,710 + 38,300 cells against about 116,000), at the planned `LANES` = 6, because `LANES` = 4 cannot meet the 6-cycle observation interval. The specification's section "Planned size" gives the corrected plan and where the cells go. This is listed, not padded or cut.

The RTL was frozen at commit 1f913f1. The top's clock gates of the idle power work changed the top's RTL after the freeze, inside the frozen outlines. Every open item stands in `signoff/pending` with its figure.

### Frozen outlines

The outlines follow from 54% starting utilization of the partition, as the specification's section "RTL freeze and outlines" derives them.

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `tracker_part` | 100.440 x 149.580 | 15,023.8 | 98.280 x 147.420 | 14,488.4 |
| `tracker_top` | 145.206 x 633.960 | 92,054.8 | 140.886 x 629.640 | 88,707.5 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the partition's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal memories, unconnected supplies, SLVT share), the floorplan and scan-target check and its bad-input test, the equivalence proof of the placed netlist against the RTL, the partition to GDS and the top through detailed placement with the channel check, the early sign-off checks of both levels, the sign-off command's lock, design, bench and mutant checks at both levels and at the ECO level (with the model's tests and the patch applied to a copy first), the lane-count test at `LANES` 4 and 9, and the four-state reset check. Three groups run side by side: the flow steps, the sign-off checks and the simulations. `.ci/run` from a clean clone of commit df647d6, with an empty HOME, passed in 13.0 minutes (782 s) here (783 s on 72859f5), and in 13.9 minutes (836 s) on commit 9f49fb0 beside a sign-off run of the ECO level's function checks, where the ECO level's mutant check took 800 s and passed with survivors 14, 19 and 32 alone. 

| Target | Result |
|---|---|
| `make model` | Reference model tests |
| `make bench` | Every testbench run under Verilator: the 12 runs of the top testbench, which both levels share, and the 2 of the partition testbench |
| `make part-gds` | The partition from synthesis to GDS, views and picture, in `build/tracker_part/` |
| `make synthesis-top top` | The top from synthesis to GDS and views, in `build/tracker_top/` |
| `make signoff` | Both frozen levels from a clean checkout, the sign-off command on each and the project's own checks, then the ECO level: the ECO, its sign-off and its own checks |
| `make handoff` | The hand-off package in `build/handoff/`: the partition and the ECO'd top, with GDS, views, scan chains, bumps and power |
| `make check-own` | The project's own checks (`checks/README.rst`) |
| `make test-own-checks` | Each own check on its bad inputs, which must fail it |
| `make eco` | The rotation lock ECO: the patch applied to a copy, synthesis, the ECO stage on the routed release 1.2 top, fill and GDS, in `build/tracker_top_eco1/` |
| `make eco-bench`, `make eco-model` | The patched testbench's lock cases, each alone, and the patched model's tests |
| `make signoff-eco`, `make check-own-eco`, `make eco-paths` | The ECO level's sign-off, the own checks on its outputs, and the worst paths of the rotation loop and the detector against release 1.2's |
| `make pictures`, `make eco-pictures` | The layout pictures in `doc/images/`, of the frozen levels and of the ECO'd top |
| `make ir-pictures` | The drop maps of both levels in `doc/images/`, after `check-ir` |

`build/` should be a symbolic link to a cache folder. Each stage saves its database and is redone only when the content of its inputs changes. Every tool runs at 8 threads, so a run repeats exactly.

## Release 1.3: the rotation lock ECO (in development)

Release 1.3 adds a rotation lock detector, LOCK_CTRL and LOCK_STATUS, the ID revision 0x02, and the rule that a tracked round closing during an update starts none (a fault of release 1.2, design review E4), as one functional ECO on the routed release 1.2 top. The frozen RTL, testbench, model, constraints and flow scripts stay as they are, so `make` still rebuilds release 1.2's databases. The RTL, testbench, model and design description change by one patch, `eco/rotation_lock.patch`, which make applies to a copy under `build/tracker_top_eco1/source`. The ECO stage (`flow/eco_lock_*.tcl`, `make eco`) synthesizes the patched RTL, takes the new registers and the decodes that join old logic from that netlist (`flow/eco_changes.py`), adds them to the routed top without moving, resizing or removing any placed cell, hangs each new register on a leaf clock net of its clock and gate and in a scan chain of its domain, routes the changed nets, and repairs timing one corner a session. The ECO level has its own sign-off configuration, `signoff/tracker_top_eco1.toml`, with the top's locked limits and a `[frozen]` table. The partition does not change, and no port of either level changes.

Release 1.3 is not built yet from a clean checkout of a release commit. The figures below come from a development build of commit 34a0568's layout files (the ECO's layout is that of the flow at that commit; its testbench then lacked the boundary case added in that commit) and one whole sign-off run of the ECO level on it, with the own checks on its outputs (`runs/eco1_development.rst`). Release 1.2's figures are its release run's.

| Figure | Release 1.2, release run | Release 1.3, development run of the ECO level |
|---|---|---|
| Setup, SS, func | +42.2 ps | +26.3 ps (target +15), loop path `b1_re[13]` to `square_br[28]` |
| Hold, FF, func and shift | +5.4 ps | +5.4 ps (target +5) |
| Shift mode setup | +6.15 ns | +6.13 ns |
| Loop from the totals to delta (SS) | +96.8 ps | +35.4 ps |
| Worst path into the detector (SS) | | +45.3 ps, `u_lock.judge_shift[2]` to `u_lock.fits13` |
| Cells added, removed, resized, moved | | 1,324, 0, 0, 0 (goal: at most 1,354 added, none removed or moved) |
| Nets rerouted | | 2,249 (goal: at most 3,110) |
| Frozen items kept | | ports, pins, pin order, outline, placement, clock tree: no change but the 126 new registers' clock pins |
| Placed cells | 46,951 | 48,275 |
| Power at the peak, top with partitions | 108.16 mW | 108.28 mW (+0.1%) |
| Top drop at the peak, VDD / VSS | 0.84% / 0.89% | 0.84% / 0.89% |
| Drop of both levels at 1.25 x the peak | 1.94% | 1.94% |
| Clock slew, TT | 35.7 ps | 55.7 ps at `u_lock.loss_toggle` (limit 60) |
| Coverage, lines / branches | 99.8% / 98.4% | 99.8% / 98.4% |
| Mutants, all / control | 28 of 30 / 17 of 20 | 27 of 30 / 17 of 20 (bar 26 / 14), with the boundary case |
| Top SLVT share | 18.0% | 18.6% |

![ECO'd top, the spine from y = 150 to 560 um: the 1,324 added cells in yellow, by the AHB registers below and the tracker's totals above](doc/images/tracker_top_eco1_added.png)

The whole run of the ECO level (development build, `runs/eco1_development.rst`) passed 28 checks. A second run of its function, equivalence, frozen and rebuilt checks on the final patch passed each of them (bench, coverage, gate-level runs, mutants, equiv against the reference netlist). It failed the lock check, because the development worktree held the patched files in place of the frozen ones (on a checkout of the repository the frozen files are in place and the patch stands in `eco/`), the equivalence check, whose reference netlist was then the derated synthesis and which left 719 registers undecided (against the frozen script's netlist of the same RTL, now the reference, it passed in 57 s), and the record check, since `runs/signoff.csv` holds no row of the ECO level until a release run records it. Levels is open on the partition's `tool:` row, as at the top. The own checks passed on the run's outputs: scan shift through all 40 chains, the four-state reset on the patched RTL, flat timing (worst +5.4 ps, hold at FF), the partition views against flat timing, the top's Liberty view, the SLVT share (10.9% in all), the channels (9.72 to 10.80 um), the drop of both levels (1.94% at 1.25 x the peak) and the idle power (5.3% of the sustained, 5.1% in release 1.2), the last two on a run of the power and drop checks with the partitions' sign-off outputs in place.

- Closed in development: the ECO adds 1,324 cells and moves, resizes or removes none of release 1.2's, and every kept item of the frozen table holds. `rtl` proves the ECO'd netlist against the patched RTL, and `equiv` against its reference netlist. Setup and hold meet the ECO level's targets, and the power and drop stay within 0.1% of release 1.2's.
- Open: the release itself (`make signoff` from a clean checkout of a release commit, `signoff run --release` on the three configurations, `make handoff`, `--record`). `tracker_top_eco1:levels` follows the partition's `tool:` row. The history's capture of rounds that close one cycle apart, a fault of release 1.2 that the ECO's testbench found (design review E6), stays open and is listed in `signoff/pending`.
- Weaknesses: the rotation loop's worst setup slack fell by 15.9 ps (+42.2 to +26.3 ps), on a path whose cells and connections did not change, because the router moved the wires of `b1_re[13]`'s buffer chain around the added cells; the loop's path from the totals lost 61 ps to the detector's load on the totals. The clock-to-output of `ahb_hrdata[0]` to `[19]` grew by up to 301 ps at SS, within the port budget (integration notes, "Release 1.3: the rotation lock ECO"). The clock slew at the new detector registers is 55.7 ps against the 60 ps limit.

## Release 1.2

Release 1.2 is commit b9e19ed, the second revision of the layout, on the same RTL, limits, outlines and testbench. One `make signoff` ran on a clean clone of it from 01:01 to 02:54 UTC on 2026-12-23, and `signoff run --release` then judged each level on the same build in a folder of its own. `runs/release_1.2.rst` records the run, the before-and-after tables of each item and what was not run. Later commits add that record, the README's figures and the documents.

What changed:

- The partition's view stage writes its mean register arrival from `clk_core` for pin slews of 0 to 40 ps next to each timing view, and the top's clock pin balance reads it at each pin's slew; no partition figure is typed into the top's flow. The trim after the balance tries each balancing buffer in every size and threshold voltage.
- Hold is repaired only on the routed design, one corner a session at both levels, as sign-off times it (`ECO_STEPS`, `TOP_ECO_STEPS`). The top repairs hold to 5 ps, with 4 ps more at the partitions' pins alone, where the partition's view reads the top's driver slower than flat timing does.
- The partition's ECO gives back SLVT cells whose paths keep 20 ps of setup slack.
- The flat timing, top Liberty and view timing checks read both levels' parasitics stitched into one SPEF, so the nets across a partition pin keep their wires, and count the top's port budgets from the top's own registers. A new check compares hold and setup through the partition's views with flat timing at every input pin group.
- The routed pictures draw the memories' outlines and names above the wires.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Partition setup, SS / hold, FF | +17.2 / +9.4 ps | +17.6 / +13.3 ps |
| Top setup, SS / hold, FF | +6.1 / +14.0 ps | +42.2 / +5.4 ps |
| Flat timing, worst setup / hold | +15.9 / +6.9 ps (nets across the pins without their partition wire) | +17.6 / +5.4 ps (nets joined, budgets from the top's registers) |
| Partitions' registers against the top's, flat, SS / FF | -2.2 to +7.3 / -3.9 to 0.0 ps (same reading) | +0.5 to +4.9 / -4.1 to +0.4 ps (same reading) |
| Top hold buffers | 718 | 107 |
| Partition hold buffers, all / on input port paths | 1,565 / 983 | 1,876 / 1,088 |
| Partition SLVT share (cells) | 19.8% | 8.6% |
| Flow against sign-off, partition setup / hold | 17.5 / 13.8 against 17.2 / 9.4 ps | 18.0 / 14.1 against 17.6 / 13.3 ps |
| Flow against sign-off, top setup / hold | 6.1 / 14.0 against 6.1 / 14.0 ps | 34.3 / 5.1 against 42.2 / 5.4 ps |
| Peak power, partition / top with partitions | 25.9 / 108.6 mW | 25.8 / 108.2 mW |
| Partition drop at the peak, VDD / VSS | 0.71% / 0.67% | 0.71% / 0.61% |
| Top drop at the peak, VDD / VSS | 0.84% / 0.89% | 0.84% / 0.89% |

- Closed: every locked limit holds at both levels but the two open items of the earlier releases. No partition figure is typed into the top's flow; the top's balance reads the partition's insertion tables. In flat timing the partitions' registers stand within 4.9 ps of the top's at SS and 4.1 ps at FF, and the worst hold is +5.4 ps. The top has 107 hold buffers (439 in release 1.0), its setup is +42.2 ps, the partition's SLVT share is 8.6%, and peak power is below release 1.1's at both levels. The partition's flow reads setup and hold within 1 ps of sign-off, and so does the top's flow for hold. All own checks pass.
- Open, each in `signoff/pending` with its figure: the partition's all-module mutant bar (`tool:` row) and the top's levels check, as in releases 1.0 and 1.1. At a release both levels end FAIL on these two.
- Targets of this release missed, with their cause in the run record: the top's flow reads its worst setup 7.9 ps below sign-off's (+34.3 against +42.2 ps), against the 1 ps asked, because the layout tool's delay calculation adds 7.3 ps at one gate of that path for inputs switching together, which sign-off's timer does not model. The top's hold slack (+5.4 ps) is below release 1.1's +14.0 ps by design: the 14 ps margin covered a view fault that the comparison at every pin group did not find, and the top now repairs to 5 ps with 4 ps more at the partitions' pins. The partition's hold buffers rose from 1,565 to 1,876, because its ECO now reads the port budgets as sign-off does and repairs them to its 14 ps margin.
- Not signed off: no whole run says SIGNOFF PASS.

To rebuild release 1.2, check out commit b9e19ed, link `build/` to a cache folder and run `make signoff` and then `make handoff`. Releases 1.1 (commit b0ae32c) and 1.0 (commit 9345872) rebuild the same way from their commits, each into a cache folder of its own.

## Release 1.1

Release 1.1 is commit b0ae32c, the first revision of the layout after release 1.0, on the same RTL, limits and outlines. One `make signoff` ran on a clean clone of it from 18:30 to 20:06 UTC on 2026-12-22, and `signoff run --release` then judged each level on the same build in a folder of its own. `runs/release_1.1.rst` records the run, the before-and-after tables of each change and what was not run. Later commits add that record, the README's figures and the documents.

What changed:

- The partition's clock tree clocks the registers that capture the input ports 24 to 35 ps ahead of its mean arrival at the slow corner (9 to 17 ps at the fast one), and the window registers behind them about 26 ps ahead, so their port paths need fewer hold buffers. The tree came out shallower: 257.6 ps of mean arrival against 286.0 ps, 234 clock buffers against 317, and 2.93 mW of clock power against 3.48 mW.
- The flow's routed stages at both levels time on an extraction equal to sign-off's instead of the router's own. The top's ECO balances the partitions' clock pins on it at both corners, with clock buffers, small buffers and a trim of their sizes, and repairs hold to 14 ps, which covers the partition view's missing clock derate.
- The top's M5 pair beside the partitions stands over the rows instead of in the partitions' halo, and feeds every rail there (`runs/top_vss_hotspot.rst`).
- The project's own test inputs are in `tests/cases/`, each level hands off one SPEF, which serves every corner, and the memories' power is given as sign-off reports it.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Partition setup, SS / hold, FF | +13.5 / +10.7 ps | +17.2 / +9.4 ps |
| Top setup, SS / hold, FF | +38.3 / +5.2 ps | +6.1 / +14.0 ps |
| Flat timing, worst setup / hold | +13.5 / +5.2 ps | +15.9 / +6.9 ps |
| Partitions' registers against the top's, flat, SS / FF | -10.0 to +20.1 / -9.2 to +6.5 ps | -2.2 to +7.3 / -3.9 to 0.0 ps |
| Partition hold buffers, all / on input port paths | 2,953 / 2,389 | 1,565 / 983 |
| Top hold buffers | 439 | 718 |
| Partition mean clock arrival, SS | 286.0 ps | 257.6 ps |
| Partition clock power at the peak | 3.48 mW | 2.93 mW |
| Peak power, partition / top with partitions | 26.4 / 110.4 mW | 25.9 / 108.6 mW |
| Partition drop at the peak, VDD / VSS | 0.77% / 0.77% | 0.71% / 0.67% |
| Top drop at the peak, VDD / VSS | 0.94% / 1.22% | 0.84% / 0.89% |
| Partition placed cells | 40,751 | 39,327 |

- Closed: every locked limit holds at both levels but the two open items of release 1.0, the top's VSS hot spot is gone (0.89% against 1.22%), the partition's drop margin is over a tenth of its limit on both rails, the flow's timing correlates with sign-off's, and peak power is below release 1.0's at both levels. All own checks pass.
- Open, each in `signoff/pending` with its figure: the partition's all-module mutant bar (`tool:` row) and the top's levels check, as in release 1.0. At a release both levels end FAIL on these two.
- Targets of this release missed, with their cause in the run record: the input port paths' hold buffers fell by 59% (to 983), not the 80% asked, because the specification's port skew limit (5% of the period) keeps the capture registers within 44.4 ps of the mean arrival and the tree's offset shrinks at the fast corner; a layout that met the 80% broke that limit. In flat timing the partitions' registers stand within 3.9 ps of the top's at the fast corner but up to 7.3 ps after them at the slow one (`u_part1` +6.8 ps, `u_part3` +7.3 ps), not within 5 ps, because the ECO moves a pin in buffer steps of about 21 ps and its trim by buffer size reaches only a few ps. The partition's hold slack (+9.4 ps) is 1.3 ps below release 1.0's: its worst hold path is now a configuration port into its capture register, which the flow's ECO repaired to 13.8 ps in a session with both corners loaded, while sign-off's fast-corner session reads it 4.4 ps lower. The top's setup slack (+6.1 ps) is 32 ps below release 1.0's. Its worst path now runs from the `obs3_data` ports into `u_part3`: the partition's capture registers are clocked earlier, so its view asks for the data sooner at its pins, and the top's side of the path keeps its 380 ps budget. Setup is met at both levels and in flat timing (+15.9 ps).
- Not signed off: no whole run says SIGNOFF PASS.

To rebuild release 1.1, check out commit b0ae32c, link `build/` to a cache folder and run `make signoff` and then `make handoff`.

## Release 1.0

Release 1.0 is commit 9345872. One `make signoff` ran on a clean clone of it from 01:19 to 03:08 UTC on 2026-12-22: both levels to GDS, the sign-off command on each with `--record`, and the project's own checks. `signoff run --release` then judged each level on the same build, in a folder of its own. Later commits add the run records, the figures of this README and the documents, and move the timer session code that the flat timing and top Liberty checks each wrote out into one module (`checks/sta_sessions.py`); both checks and their bad-input tests were run again on the release build with that module, with the same results. One more commit writes the two levels' extraction recipe once, as a make function; rebuilt with it, both extractions differ from the release build's only in their date line, and the views are byte-identical. `runs/release_1.0.rst` records the times, both levels' verdicts and the own checks' results, and compares every figure with the README of that release.

- Closed: everything in the table above but the items below. All own checks pass.
- Open, each in `signoff/pending` with its figure: the partition's all-module mutant bar (`tracker_part:mutants:all`, a `tool:` row with the project's proof standing in) and the top's levels check (`tracker_top:levels`, waiting on it). At a release both levels end FAIL on these two.
- Not signed off: no whole run says SIGNOFF PASS.

Release 1.0 stays buildable from its commit: check out commit 9345872, link `build/` to a cache folder of its own and run `make signoff` there. The same steps rebuild any release from its commit. To rebuild everything, link `build/` to a cache folder and run `make signoff` (110 minutes here), then `make handoff` for the hand-off package in `build/handoff/`: GDS, LEF, Liberty at three corners, one SPEF for all corners, netlists and both modes' SDC of each level, the scan chain description, the bump list and the power of each level and rail at the peak and idle windows, with a SHA-256 list. The committed views are in `views/` (`views/README.rst`), and `doc/integration.rst` tells the team that places the block what it needs.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, simulation in four states, the idle check's gate-level workload and equivalence checking are done by the team's tools, which `tools/README.rst` names with their versions and the steps that each runs.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedule, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: how to place the block in a chip, with its pins, clocks, resets, scan, supply and open items
- `model/README.rst`: the reference model and its recommended settings
- `flow/README.rst`, `flow/README_top.rst`: the flows of both levels, with the floorplan and grid derivations
- `checks/README.rst`: the project's own checks
- `views/README.rst`: the hand-off package and the committed views of both levels
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure
