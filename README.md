# Polarization tracker

This repository holds the Stokes-space polarization tracker of a 16-subcarrier coherent DSP, in ASAP7 at 1.125 GHz. One hardened partition, `tracker_part`, adapts the butterfly equalizer taps of four subcarriers and reports their second-order Stokes statistics. It is placed four times under the top level, `tracker_top`, which averages the statistics of all 16 subcarriers, tracks the common polarization rotation as a Jones matrix, broadcasts it back to the partitions, keeps two history buffers and has an AHB-Lite register interface. Both levels are routed to GDS. **The design is not signed off**: the open items are listed below.

![Top level, routed: four partitions in a column, the spine to their east](doc/images/tracker_top_routed.png)

The routed partition is in `doc/images/tracker_part_routed.png`.

## Targets

Figures come from the rebuild of commit 9914dc1 from a clean checkout (RTL of commit 551bbc1), unless the row names another run. "Partition run" and "top run" are that rebuild's whole sign-off runs, `runs/` has the records.

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the partition's flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal memories, unconnected supplies, SLVT share), the floorplan and scan-target check and its bad-input test, the equivalence proof of the placed netlist against the RTL, the partition to GDS and the top through detailed placement with the channel check, the early sign-off checks of both levels, the sign-off command's lock, design, bench and mutant checks at both levels, the lane-count test at `LANES` 4 and 9, and the four-state reset check. It takes about 20 minutes.

| Target | Result |
|---|---|
| `make model` | Reference model tests |
| `make bench` | Every testbench run under Verilator |
| `make part-gds` | The partition from synthesis to GDS, views and picture, in `build/tracker_part/` |
| `make synthesis-top top` | The top from synthesis to GDS and views, in `build/tracker_top/` |
| `make signoff` | Both levels from a clean checkout, the sign-off command on each, then the project's own checks |
| `make check-own` | The project's own checks (`checks/README.rst`) |
| `make pictures` | The layout pictures in `doc/images/` |

`build/` should be a symbolic link to a cache folder. Each stage saves its database and is redone only when the content of its inputs changes. Every tool runs at 8 threads, so a run repeats exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, simulation in four states and equivalence checking are done by the team's tools, which `tools/README.rst` names with their versions and the steps that each runs.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedule, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/design_review.rst`: the review findings and the tests that cover them
- `model/README.rst`: the reference model and its recommended settings
- `flow/README.rst`, `flow/README_top.rst`: the flows of both levels, with the floorplan and grid derivations
- `checks/README.rst`: the project's own checks
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`, `tb/pending`: every open item with its figure
