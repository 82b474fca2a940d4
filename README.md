# Polarization tracker

This repository holds the Stokes-space polarization tracker of a 16-subcarrier coherent DSP, in ASAP7 at 1.125 GHz. One hardened partition, `tracker_part`, adapts the butterfly equalizer taps of four subcarriers and reports their second-order Stokes statistics. It is placed four times under the top level, `tracker_top`, which averages the statistics of all 16 subcarriers, tracks the common polarization rotation as a Jones matrix, broadcasts it back to the partitions, keeps two history buffers, reports whether the rotation loop is locked and has an AHB-Lite register interface. Both levels are routed to GDS, and the current layout is release 1.3: both levels laid out again, inside the frozen outlines, from the frozen RTL with two patches in `eco/`, which add the rotation lock detector and mend three faults of release 1.2 (section "Release 1.3"). **The design is not signed off**: both whole sign-off runs end OPEN. The partition passes every check but its all-module mutant bar, whose six survivors no input can reach and which the sign-off command's proof cannot decide, and the top passes every check but its levels check, which needs the partition's PASS. Both are `tool:` rows in `signoff/pending`, with the project's own proof standing in, and every own check passes. The open items are listed below.

![Top level, routed: four partitions in a column, the spine to their east with the two history memories named](doc/images/tracker_top_routed.png)

The routed partition is in `doc/images/tracker_part_routed.png`, and the drop maps of both levels at 1.25 times the peak are `doc/images/tracker_part.ir_VDD.png`, `tracker_top.ir_VDD.png` and their VSS twins.

## Targets

Figures come from release 1.3: `make signoff` on a clean clone of commit b3ee512, which built both levels from the patched sources, ran the sign-off command on each ("partition run", "top run") and then the project's own checks (`runs/release_1.3.rst`). The peak is the workload's sustained window (399.9 to 3,499.9 ns of the workload run), over which sign-off takes its power.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | slack >= 0 | partition +10.4 ps; top +32.3 ps; flat +10.4 ps | partition run, top run, flat timing |
| Hold, SS and FF, func and shift | slack >= 0 | partition +14.0 ps (FF); top +5.3 ps (FF); flat +3.6 ps (shift, FF; +5.3 ps in func) | partition run, top run, flat timing |
| Shift mode setup at 10 ns | slack >= 0 | partition +6.28 ns; top +6.16 ns | partition run, top run |
| Static IR drop at the peak, per level | partition 0.8%, top 1.6% per rail | partition 0.65% (VDD) and 0.71% (VSS); top 0.85% and 0.90% | partition run, top run |
| Static IR drop at 1.25 x the peak, both levels added | 3% per rail | 1.88% on VDD, 2.01% on VSS | own check on both runs |
| Power at the peak | none | partition 26.1 mW (10.25 mW of it the memories, sign-off's `macro_power_mw`); top 109.5 mW with its partitions | partition run, top run |
| Idle standard-cell power | 15% of sustained | 5.4% in all (3.50 of 65.10 mW): each partition 3.1%, the top's own cells 81.9% (1.52 of 1.86 mW) | own check on the release build |
| SLVT share of cells | 32% | partition 6.7%, top 28.8%, 11.8% in all | own check on the final netlists |
| Partition starting utilization | 54% | 54.2% in the frozen outline (60.9% routed) | flow, partition run |
| Channels between partitions | 12 um | 10.80, 9.72, 10.80 um | channel check |
| Observation interval | 6.0 cycles | 6.000 | bench workload run |
| Rotation loop | 14 cycles | 14, asserted in every run | RTL assertion |
| Cells (plan: about 116,000) | 1.5 x planned size per level | partition 34,940 synthesized (limit 75,000), top 39,232 (limit 48,000), 178,992 in all; 207,638 placed | partition run, top run |
| Coverage | 90% lines and branches | partition 100% / 99.3%, top 99.8% / 98.8% | partition run, top run |
| Mutants | 26 of 30 and 14 of 20 | partition 24 (open, `tool:` row) and 18; top 28 and 16 | partition run, top run |
| DRC, LVS, routing | no marker | clean at both levels | partition run, top run |
| Top Liberty view against flat timing | no port arc faster (0.5 ps tolerance) | none faster at SS or FF; tightest -0.15 ps (`scan_out[34]`, SS) and 0.00 ps (`scan_en`, FF) | own check on the release build |
| Partition views against flat timing | view at most 4 ps (hold) and 5 ps (setup) above flat at each input pin group | within the margins at every input pin group; setup within 0.11 ps | own check on the release build |

The partition's seven memories draw 10.25 mW in the partition run, not the 9 mW of the specification's estimates (1 mW for each of the six register files and 3 mW for the tap memory). Sign-off adds each estimate to what the memory's view still gives once its power tables are removed: 128.9 uW of leakage for each memory (0.90 mW in all), and the switching power of the nets that the memory drives, which the timer books to their driver. These parts were worked out in release 1.2 from both runs' power figures and the memories' views, not read from sign-off's report of each instance.

## What is closed and what is open

Closed at the partition: timing in both modes at every corner, the drop at the peak, clocks, electrical rules, DRC, LVS, routing, equivalence with the synthesized netlist and the RTL, crossings, coverage, power, the gate-level runs, the committed views (rebuilt) and the control mutant draw. Open at the partition: the all-module mutant bar, 24 of 30 against 26. The six survivors are those of release 1.2, in the same lines of the tap updater and error unit. They change no output at `LANES` = 6 under any input, and the sign-off command's proof leaves them undecided. The project's own unbounded proof (`make check-mutant-proof`) shows each one equivalent at the partition's ports on release 1.3's RTL, and its four controls give counterexamples. The row in `signoff/pending` starts with `tool:`.

Closed at the top: timing, clocks, the drop at the peak, electrical rules, DRC, LVS, routing, equivalence, crossings, coverage, power, the gate-level runs, the committed views and both mutant draws. Open at the top: the levels check, which needs the partition's run to say PASS, so it waits on the partition's `tool:` row.

Closed in the project's own checks, all of which passed in the release build: the drop of both levels added at 1.25 times the peak (2.01% on VSS), the SLVT share (11.8% in all), scan shift through all 8 partition chains and 40 top chains, the four-state reset check on the patched RTL, flat timing across the hierarchy in both modes at SS and FF on both levels' parasitics stitched into one SPEF (worst +3.6 ps, hold in shift mode at FF), the partition views against flat timing at every input pin group, the idle power (5.4%), and the top's Liberty view against flat timing. `make check-own` ended with every own check passed, and the mutant proof (`make check-mutant-proof`, run in the development build of the same layout files) proved all six partition survivors and failed its four controls.

The partition's release run (`signoff run --release`, where nothing may be open) ended FAIL on its all-module bar alone, with 29 checks passed. Not run for release 1.3: the top's release run, and `make handoff` and `make test-own-checks` on the release build.

Weaknesses that stay listed: the partition's setup slack is +10.4 ps, below release 1.2's +17.6 ps, since its layout moved with the new netlist (the pin placer moved 860 of its 874 pins within their regions). The partition's input ports still take hold buffers, because the port skew limit bounds how early their capture registers can be clocked. The partition's views give each pin's wire to the top's driver as a lumped load, so the top asks 4 ps more hold at the partitions' pins. The top's own cells idle at most of their sustained power, most of it in the clock network. The history's three slots take 1,536 registers, and the transfer hold they need lengthens a configuration transfer by up to 16 clk_core cycles while capture is on. The crossing fixes rest on a reset-phase simulation with emulated late synchronizers outside the repository and on the bench's zero-delay reset-phase run; no timing simulation of the crossings was run. The top's RTL repeats its clock-gate enable register in three units, and the scan and SLVT checks' bad-input netlists in `tests/cases/` repeat each other's header lines.

At synthesis the design is 54% above the plan's first cell estimate (4 x 34,940 + 39,232 cells against about 116,000), at the planned `LANES` = 6, because `LANES` = 4 cannot meet the 6-cycle observation interval. The specification's section "Planned size" gives the corrected plan and where the cells go. This is listed, not padded or cut.

The RTL was frozen at commit 1f913f1, and `rtl/`, `tb/` and `constraints/` stay at release 1.2's content (`signoff lock` passes). Release 1.3's RTL, testbench, model and design descriptions are `eco/rotation_lock.patch` and `eco/release13_fixes.patch`, which make applies in order to a copy in `build/source`; the flow, the benches, sign-off and the own checks all read that copy. Every open item stands in `signoff/pending` with its figure.

### Frozen outlines

The outlines follow from 54% starting utilization of the partition, as the specification's section "RTL freeze and outlines" derives them.

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `tracker_part` | 100.440 x 149.580 | 15,023.8 | 98.280 x 147.420 | 14,488.4 |
| `tracker_top` | 145.206 x 633.960 | 92,054.8 | 140.886 x 629.640 | 88,707.5 |

## Using the repository

The test command, which CI runs, is:

    make ci

It builds the revision's patched sources, runs the reference model's tests, the partition's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal memories, unconnected supplies, SLVT share), the floorplan and scan-target check and its bad-input test, the equivalence proof of the placed netlist against the RTL, the partition to GDS and the top through detailed placement with the channel check, the early sign-off checks of both levels, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the lane-count test at `LANES` 4 and 9, and the four-state reset check. Three groups run side by side: the flow steps, the sign-off checks and the simulations. `.ci/run` from a clean clone of commit d44948f, with an empty HOME, passed in 16.1 minutes (965 s) here on an otherwise idle machine, and in 18.0 minutes (1,078 s) on commit 0f30436 beside the release build's partition sign-off run, where the top's mutant check took 1,055 s and the coverage checks about 500 s at each level, side by side with the bench.

| Target | Result |
|---|---|
| `make model` | Reference model tests, on the patched model |
| `make source` | The revision's sources in `build/source`: the frozen `rtl/`, `tb/`, model, constraints and design descriptions with the patches in `eco/` applied in order |
| `make bench` | Every testbench run under Verilator on the patched sources: the 12 runs of the top testbench, which both levels share, and the 2 of the partition testbench |
| `make part-gds` | The partition from synthesis to GDS, views and picture, in `build/tracker_part/` |
| `make synthesis-top top` | The top from synthesis to GDS and views, in `build/tracker_top/` |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each and the project's own checks |
| `make handoff` | The hand-off package in `build/handoff/`: both levels with GDS, views, scan chains, bumps and power |
| `make check-own` | The project's own checks (`checks/README.rst`) |
| `make test-own-checks` | Each own check on its bad inputs, which must fail it |
| `make check-mutant-proof` | The project's own proof of the partition mutants that no input reaches |
| `make pictures` | The layout pictures in `doc/images/` |
| `make ir-pictures` | The drop maps of both levels in `doc/images/`, after `check-ir` |

`build/` should be a symbolic link to a cache folder. Each stage saves its database and is redone only when the content of its inputs changes. Every tool runs at 8 threads, so a run repeats exactly.

## Release 1.3

Release 1.3 lays out both levels again from the frozen sources with two patches, applied in order to a copy in `build/source`. `eco/rotation_lock.patch` adds the rotation lock detector, LOCK_CTRL and LOCK_STATUS, the ID revision 0x02 and the rule that a tracked round closing during an update starts none (design review, E1 to E5). `eco/release13_fixes.patch` mends three faults of release 1.2, each with a testbench case (`runs/defects_1.3.rst`): a tap update now applies one TAP_STEP value to both of its steps; every round that closes with capture on writes its error-power entries, in close order, from three slots, and a configuration transfer waits while two rounds are still to be written (design review, E6); and each domain reads the other's reset state only through a two-flop synchronizer, with the clk_core reset stretched to 16 cycles. The flow is release 1.2's, with the partition's core fixed at the frozen outline (it had been sized from the synthesized area) and the scan output buffers kept through setup repair. No port changes, and the outlines and each pin's side and region are release 1.2's. `make signoff` ran on a clean clone of commit b3ee512 from 23:30 to 01:59 UTC (149 minutes), with exit 0; `runs/release_1.3.rst` records it.

| Figure | Release 1.2, release run | Release 1.3 |
|---|---|---|
| Partition setup, SS / hold, FF | +17.6 / +13.3 ps | +10.4 / +14.0 ps |
| Top setup, SS / hold, FF | +42.2 / +5.4 ps | +32.3 / +5.3 ps |
| Shift mode setup, partition / top | +6.31 / +6.15 ns | +6.28 / +6.16 ns |
| Cells synthesized, partition / top | 34,710 / 38,300 | 34,940 / 39,232 |
| Registers, partition / top | 5,881 / 6,020 | 5,889 / 7,185 |
| Peak power, partition / top with partitions | 25.8 / 108.2 mW | 26.1 / 109.5 mW |
| Partition drop at the peak, VDD / VSS | 0.71% / 0.61% | 0.65% / 0.71% |
| Top drop at the peak, VDD / VSS | 0.84% / 0.89% | 0.85% / 0.90% |
| Coverage, top, lines / branches | 99.8% / 98.4% | 99.8% / 98.8% |
| Mutants, top, all / control | 28 of 30 / 17 of 20 | 28 of 30 / 16 of 20 |

- Closed: every locked limit holds at both levels but the two open items of the earlier releases. The three faults' cases fail on the unmended RTL (`tap_step_split` at `LANES` 6 and 9, `overlap_capture` and `capture_burst` on the history's assertion) and pass on release 1.3's, in sign-off's bench runs; the reset-phase case passes on both, since a zero-delay simulation cannot show the crossing fault.
- Open, each in `signoff/pending` with its figure: the partition's all-module mutant bar (`tool:` row) and the top's levels check, as in releases 1.0 to 1.2.
- Not signed off: no whole run says SIGNOFF PASS.

The rotation lock was first built as a functional ECO on release 1.2's routed top (`runs/eco1_development.rst`). This new run replaces it, and the ECO's stage (`flow/eco_lock_*.tcl`, `flow/eco_changes.py`, `flow/tracker_top_eco1.mk`, `tools/eco.mk`), its sign-off configuration `signoff/tracker_top_eco1.toml` and its views in `views/tracker_top_eco1/` stay in the tree outside the build and CI. They run at commit 236d24a.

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
