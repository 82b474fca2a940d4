Top clock slew on the partition's new views
===========================================

Once the partition's views were timed on parasitics extracted as sign-off extracts them (commit 9a2c8c3), the
top was laid out again on them. A timing run of the sign-off command on that top (`--only timing`, its own
folder) failed its clocks check at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1128 s
           fail slew/func/TT: 65.632 ps (at most 60), u_reset.part_rst_n[2]$_DFF_PN0_/CLK; 4 of 6020 pins over
           fail slew/shift/TT: 65.632 ps (at most 60), u_reset.part_rst_n[2]$_DFF_PN0_/CLK; 4 of 6020 pins over
   figures: period_ns=0.8889 setup_slack_ns=0.034689 hold_slack_ns=0.005404 ...

The slack passed (48 of 48 items, setup +34.7 ps, hold +5.4 ps). The pins over the limit hang on
`clknet_leaf_16_clk_core`, whose BUFx12 drove four flops and both history memories. The clock tree stage takes
the memories off the clock before the tree is built and then hangs each on the leaf of its nearest flop, and
both memories had picked that leaf. Each memory's clock pin loads 25 fF, so the leaf carried 67.9 fF and its
buffer's output slewed 86.1 ps at SS (OpenSTA by hand, on the extraction of `flow/extract.tcl`).

`flow/top_cts.tcl` now hangs one memory to a leaf (commit 425b9e9): the error memory stays on
`clknet_leaf_16_clk_core` and the trace memory goes to `clknet_leaf_20_clk_core`, 19.9 um away.

.. list-table::
   :header-rows: 1

   * - Worst clock pin slew (ps), by hand
     - SS
     - TT
     - FF
   * - Both memories on one leaf
     - 90.9
     - 65.6
     - 53.1
   * - One memory to a leaf
     - 64.6
     - 54.9
     - 50.4

The flow's ECO stage then found nothing to fix (setup 19.1 ps, hold 4.4 ps on its own extraction). The sign-off
command's timing and layout checks on this top (`--only timing,layout`) passed, clocks 16 of 16, and so did the
release run (run record "Release 1.0"). The flow itself does not check the 60 ps clock slew limit; only the
sign-off command does.
