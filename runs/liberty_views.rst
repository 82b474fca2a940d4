Top Liberty view against flat timing
====================================

Four runs of `make -f tools/checks.mk check-top-liberty` by hand, on 2026-12-22, each with the parasitics
of both levels from `flow/extract.tcl` (OpenROAD's extractor with the platform's via resistances) in place of
sign-off's, since no sign-off run of the layouts under test existed yet. On the partition's and the top's
layouts of commit 486b1f9 that extraction equals sign-off's net by net (44,859 and 52,905 nets, the same total
capacitance and resistance to the last digit), while the router's own extraction gives 15% more capacitance
and 2% less resistance (median over the nets; 40.31 against 37.01 pF in all on the partition, 100.63 against
94.90 pF on the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Layouts and views
     - Too fast, SS / FF
     - Tightest margin, SS
     - Tightest margin, FF
   * - 1
     - Commit 486b1f9; the top's view timed on the new extraction, the partition's views on the router's
     - 298 / 296, of which 4 / 4 outputs
     - -6.41 ps at `obs1_data[328]`; outputs -5.25 ps at `tap0_data[108]`
     - -3.72 ps at `obs1_data[328]`; outputs -1.52 ps at `tap0_data[108]`
   * - 2
     - Both levels' views timed on the new extraction; the top laid out again on the partition's new views
       (the layout of commit 9a2c8c3), no guard band
     - 605 / 987, all `obs*_data` and `obs*_valid` inputs
     - -1.89 ps at `obs0_valid`; outputs -0.44 ps at `scan_out[38]`
     - -1.58 ps at `obs0_valid`; outputs -0.12 ps at `scan_out[38]`
   * - 3
     - As run 2, with the 3 ps guard band on the top view's setup checks (commit 9a2c8c3)
     - 0 / 0: PASS
     - -0.44 ps at `scan_out[38]`
     - -0.12 ps at `scan_out[38]`
   * - 4
     - The top laid out again with one history memory to a clock leaf (the release layout), with the guard band
     - 0 / 0: PASS
     - -0.50 ps at `scan_out[32]`, at the check's tolerance
     - -0.03 ps at `scan_out[32]`

The release run's own check, on sign-off's parasitics, is in the run record "Release 1.0".

In run 2 the slack of `obs0_valid` is 619.58 ps flat and 621.47 ps through the view at SS. The flat path ends
at the enable of the partition's hold-register clock gate after a port buffer, the partition's input buffer
and four gates (516.45 ps of arrival), against a clock through the top's tree, two balancing buffers and the
partition's tree (1,238.28 ps). The view ends the same path in one setup check of the top's model, built on
the partition's setup table at the slew of its pin. The 1.9 ps is taken as the error of these nested tables and
covered by the guard band; no other cause was looked for.

The outputs are delay arcs and carry no guard band; their worst margin, -0.50 ps in run 4, is as large as the
check's tolerance allows.

Not run: the partition's views are not compared with the partition's own flat timing, and hold is not
compared at either level.
