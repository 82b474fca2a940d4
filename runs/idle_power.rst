Idle power of the top's own cells
=================================

The specification allows idle standard-cell power of at most 15% of the sustained workload's. The first
idle check put the top's own cells at 4.20 of 4.57 mW (92%) and a partition at 27.5 mW sustained, against
7.6 mW in the sign-off command's power check over the whole workload. This record covers the repaired
measurement, the breakdown of the top's idle power that it gives, and the clock gates added to the top's
RTL for each cause.

Measurement
-----------

The check traced no net whose name begins with an underscore, which is most of a synthesized netlist, so
only 50,142 of a partition's 167,192 pins took a simulated activity and the timer propagated the rest. The
combinational power came out at 17.3 mW against 6.1 mW. The check now traces every net, sets each pin from
its net's count in OpenROAD's timer with the SDC's port drivers and loads and no clock, and groups the cells
as the sign-off command does (see the idle section of the checks' README).

On the closing layouts of both levels (the routed netlists and typical parasitics of the last whole runs),
with the window of the sign-off command's windowed partition run:

.. code-block:: text

   sign-off u_part0: 16.277 mW of standard cells in its window, here 16.230 mW (-0.3%)
   PASS idle power: idle standard-cell power is 9.1% of the sustained (limit 15%)

.. list-table::
   :header-rows: 1

   * - Partition, sustained window
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Standard cells (mW)
   * - Sign-off power check
     - 3.358
     - 6.784
     - 6.135
     - 16.277
   * - Idle check, `u_part0`
     - 3.358
     - 6.787
     - 6.085
     - 16.230

Every pin of both netlists took its net's count (167,192 in each partition, 191,813 at the top, none left
out). The clock and sequential groups agree to 0.05%. The 0.05 mW left in the combinational group was not
traced to its cause. The sign-off run counts its activity with the top as RTL around the partition's
netlist, and this check with both levels as netlists, which cannot change a count in a run without cell
delays, so the remaining difference is most likely in how the two simulations count transitions within one
time step. The top's sustained figure could not be compared, since the sign-off command's windowed run of the
top had not finished.

.. list-table::
   :header-rows: 1

   * - Level
     - Sustained (mW)
     - Idle (mW)
     - Idle share
   * - `tracker_top`
     - 4.418
     - 4.175
     - 94.5%
   * - Each partition
     - 16.23 to 16.27
     - 0.537
     - 3.3%
   * - All five
     - 69.391
     - 6.324
     - 9.1%

Cause
-----

The breakdown of the top's idle power (`breakdown.tsv` of the same run) shows that nearly all of it is the
clock reaching registers that hold their value:

.. list-table::
   :header-rows: 1

   * - Group, routed top
     - Sustained (mW)
     - Idle (mW)
   * - Clock tree and gates, `clk_core`
     - 1.490
     - 1.440
   * - Clock tree, `hclk`
     - 0.082
     - 0.082
   * - Registers, `u_collector`
     - 0.780
     - 0.759
   * - Registers, `u_broadcast`
     - 0.664
     - 0.702
   * - Registers, `u_shadow`
     - 0.644
     - 0.644
   * - Registers, `u_ahb` (`hclk`)
     - 0.187
     - 0.187
   * - Registers, `u_history`
     - 0.122
     - 0.120
   * - Registers, `u_tracker`
     - 0.096
     - 0.037
   * - Registers, `u_reset`
     - 0.019
     - 0.019
   * - Combinational
     - 0.332
     - 0.184
   * - Total
     - 4.418
     - 4.175

A register on the ungated `clk_core` trunk draws 1.36 uW in idle and one on `hclk` 0.49 uW, whatever its
data. The registers on ungated clocks that load rarely were:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Loads
     - Idle (mW)
   * - `u_broadcast.jones_data`
     - 512
     - once a round, on `update_valid`
     - 0.697
   * - `u_collector.in_p12`, `in_p13`, `in_errpow`
     - 384
     - on each partition's `stokes_valid`
     - 0.583
   * - `u_collector` decode (`hit`, `enabled`, `keep12`, `keep13`, `take12`, `take13`)
     - 72
     - every cycle, changing only around a report or a configuration load
     - 0.17
   * - `u_shadow` fields
     - 467
     - on a configuration load
     - 0.64
   * - `u_history.fetch_data`, `fetch_ptr`
     - 82
     - on a history fetch
     - 0.112
   * - `u_ahb` register file, bundle, fetch address and fetched entry
     - 360
     - on an AHB write, a bundle send or a fetch
     - 0.18

The clock tree draws 1.44 mW in idle, since every buffer of it toggles to reach these registers, the
partitions' clock pins and the existing gates. Of the 223 buffers, 34 (0.60 mW in idle) drive nothing but
the registers listed above.

Fix
---

Each group above is now behind a gate of the clock gate wrapper, as the specification's clock gating
section describes. The broadcast has a gate per partition's copy, enabled from a register loaded with
`update_next` a cycle ahead and reset to 1. The collector's input registers have a gate per partition,
enabled directly by that partition's `stokes_valid`, which leaves a partition register. The decode
registers have a gate enabled by any `stokes_valid` or the collector's registered enable, which covers
every cycle in which their next value differs from their own. The shadow's gates open in reset and while
the synchronized request differs from the acknowledge, two gates from registers, since the request cannot
be seen a cycle earlier without reading the synchronizer's first stage. The history's fetched entry is
gated by its busy register, and on `hclk` the register file, the bundle, the fetch address and the fetched
entry are gated in their write, send and fetch phases. The registers keep their own load conditions, so
a gate that is open longer than needed changes no value. No port or register of the partition changes.

Synthesis reports 38,306 cells, 6,020 registers and 21 clock gates for the new top, against 38,393 cells,
6,016 registers and 3 gates before, and estimates that the 889 ps clock is met with 3 ps to spare (2 ps
before). The enables were not timed after layout.

Result
------

The top cannot be laid out here, so the figure after the change was to come from the synthesized netlist,
with no clock tree and no parasitics, simulated around the partition's RTL (`POWER_PART=rtl`,
`TOP_SPEF=none`), beside the netlist synthesized from the RTL before the change, measured the same way.
The run before the change completed. The run after it did not: the simulator stopped with an internal
error while building the traced model of the new netlist (`V3Localize.cpp:210: AstVarRef not under
function`). It builds when the testbench's own variables are left out of the trace, but the top's nets
then drop out of the trace as well, and the check fails on the missing nets, as it must. So there is no
measured figure after the change yet.

.. list-table::
   :header-rows: 1

   * - Group
     - Routed, before: sustained / idle (mW)
     - Synthesized, before: sustained / idle (mW)
   * - Clock tree and gates
     - 1.572 / 1.522
     - 0.023 / 0.003
   * - Registers, `u_collector`
     - 0.780 / 0.759
     - 0.920 / 0.613
   * - Registers, `u_broadcast`
     - 0.664 / 0.702
     - 0.342 / 0.387
   * - Registers, `u_shadow`
     - 0.644 / 0.644
     - 0.353 / 0.354
   * - Registers, `u_ahb`
     - 0.187 / 0.187
     - 0.257 / 0.257
   * - Registers, `u_history`
     - 0.122 / 0.120
     - 0.067 / 0.066
   * - Registers, `u_tracker`
     - 0.096 / 0.037
     - 0.431 / 0.026
   * - Registers, `u_reset`
     - 0.019 / 0.019
     - 0.013 / 0.013
   * - Combinational
     - 0.332 / 0.184
     - 0.093 / 0.060
   * - Total (idle share)
     - 4.418 / 4.175 (94.5%)
     - 2.499 / 1.779 (71.2%)

The synthesized netlist has one unbuffered clock net, so its register figures differ from the routed ones
and serve only to compare synthesized netlists.

An estimate from the routed breakdown, not a measurement: the 1,877 registers now behind gates drew
2.287 mW sustained and 2.362 mW idle, of which 0.008 mW is leakage, and the 34 buffers that reach only them
drew 0.60 mW idle. With both removed, the top's idle power would be about 1.2 mW and the sum over both
levels about 3.4 of 66.5 mW (5%). What stays is mostly the ungated trunk to the partitions' clock pins and
the existing gates, which the partitions' own root gates need, and the cells' leakage.

Checks of the change
--------------------

`make bench` passes all 12 top runs and both partition runs. The four-state check passes all four cases,
with the broadcast's gate enables forced closed before reset in the case `gates_off`. The sign-off command's
design, bench, coverage and mutant checks of the top, on the new RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     5 of 5 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 997 s
   SIGNOFF PARTIAL tracker_top (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run
     - New RTL
   * - Lines
     - 99.8%
     - 99.8% (985 of 987)
   * - Branches
     - 99.4%
     - 98.4% (362 of 368)
   * - Mutants, all modules
     - 29 of 30
     - 28 of 30
   * - Mutants, control
     - 17 of 20
     - 17 of 20

The partition's run of the same checks, whose bench includes the top's RTL, gives the closing run's
figures: lines 100%, branches 99.3%, the control draw 18 of 20 and the all-module draw 24 of 30, which stays
open for the six survivors listed in the pending file.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  coverage     5 of 5 items passed, 148 s
   OPEN  mutants      1 of 2 items passed, 358 s
   SIGNOFF PARTIAL tracker_part (not signed off): 3 passed; open: mutants

Three of the new uncovered branches are the hold arms of registers whose gate opens only when they load
(`top_ahb.v` register file and bundle, `top_collector.v` inputs), and the fourth (`top_history.v`, the
fetched entry) is taken only when a fetch is busy while the transfer is not ready. They are reachable only
with `scan_en` high. One survivor of the new draw inverts the clock at the gate of the broadcast's second
copy, which then loads half a cycle early: the partitions sample the copy a cycle later on `jones_valid`, so
no port of the top can show it in a run without delays. The other survivor (`core_rst_q_n` never reset)
is in the reset stretch, which the change does not touch, and was not examined here.

After the gates, routed
-----------------------

The top was then laid out with the new RTL (the closure layouts of the run "Drop at the peak and hold
repair", partition of commit e87b212) and timed by the sign-off command at the slow and fast corners in
both modes: every setup and hold check passed, so the new enables meet the clock. The idle check ran on
those netlists, with the top's parasitics from that sign-off run and the partition's from the flow's
typical view. Its workload is built by the team's simulator (tools/), since the simulator fault above also stopped
Verilator on the routed netlist, with or without `-fno-localize`.

.. code-block:: text

   level         sustained mW    idle mW  idle share
   tracker_top          1.696      1.332       78.5%
   u_part0             16.283      0.615        3.8%
   total               66.880      3.790        5.7%
   sign-off u_part0: 16.159 mW of standard cells in its window, here 16.283 mW (+0.8%)
   sign-off tracker_top: 1.726 mW of standard cells in its window, here 1.696 mW (-1.7%)
   PASS idle power: idle standard-cell power is 5.7% of the sustained (limit 15%)

.. list-table::
   :header-rows: 1

   * - Top's own cells, routed
     - Sustained (mW)
     - Idle (mW)
   * - Before the gates
     - 4.418
     - 4.175
   * - After the gates
     - 1.696
     - 1.332

Of the 1.332 mW left in idle, 1.086 mW is the clock tree of the top, which keeps toggling to reach the
partitions' clock pins, whose root gates are inside the partitions, and the inputs of the top's own gates.
Gating it would need a clock gate at the top in front of each partition, which the architecture puts
inside the partition. The registers draw 0.112 mW and the logic 0.134 mW.

What was not run
----------------

The sustained windows of both levels agree with the sign-off command's power check within 0.8% and 1.7%.
The idle check of the release run is in the record "Release 1.0".
