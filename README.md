# Polarization tracker

This repository holds the Stokes-space polarization tracker of a 16-subcarrier coherent DSP, in ASAP7 at 1.125 GHz. One hardened partition, `tracker_part`, adapts the butterfly equalizer taps of four subcarriers and reports their second-order Stokes statistics. It is placed four times under the top level, `tracker_top`, which averages the statistics of all 16 subcarriers, tracks the common polarization rotation as a Jones matrix, broadcasts it back to the partitions, keeps two history buffers and has an AHB-Lite register interface.

The design is not signed off. The figures below come from the runs named in the table, at commit FIGURES_COMMIT.

![Top level after detailed placement](doc/images/tracker_top_placed.png)

## Targets

TARGETS_TABLE

## What is closed and what is open

STATUS_TEXT

## Using the repository

The test command, which CI runs, is:

    make ci

`make ci` runs the sign-off command's lock, design, bench and mutant checks at both levels, the reference model's tests, the partition's flow through global placement with its checks, the equivalence proof of that netlist against the RTL, the early sign-off checks of both levels and the floorplan check.

Other targets:

| Target | Result |
|---|---|
| `make model` | Reference model tests |
| `make bench` | Every testbench run under Verilator |
| `make synthesis` ... `make detail-place` | The partition's flow, stage by stage, into `build/tracker_part/` |
| `make top` | The top level's flow into `build/tracker_top/` |
| `make signoff` | Every level from a clean checkout, then the sign-off command and the project's own checks |

`build/` should be a symbolic link to a cache folder. Each stage is redone only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, OpenROAD, Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence checking are done by the team's tools, named with their versions and steps in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedule, floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
