# Synthesis with gatesyn
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC LANES BLACKBOXES SOURCES...
# BLACKBOXES is a list, empty for none. Runs from the repository root.

lassign $argv top out_dir sdc lanes blackboxes
set sources [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count 8

# Read the slow corner, then the memories, whose Liberty must come last
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Bar the cells the platform bars, scan flops and clock gates (swapped in or instantiated later),
# latches, negative-edge flops, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Keep registers as written and in their own polarity, so that the register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top -include rtl -define TRACKER_LANES=$lanes]
foreach module $blackboxes { if {$module ne ""} { lappend options -blackbox $module } }
read_rtl {*}$options {*}$sources

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# Write and report
write_netlist $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
