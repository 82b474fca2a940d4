# Views of the partition for the top, one corner (CORNER) to a session

source flow/load.tcl
set ::timing_view 1
set routed [expr {$::env(ABSTRACT_STAGE) ne "7_detail_place"}]
set ::clock_tree_built $routed
load_stage $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb $::env(SDC_FILE)
if {$routed} {
    # The routed wires as sign-off extracts them (flow/extract.tcl). The router's own extractor gave about
    # 15% more capacitance and 2% less resistance, and views that were up to 20 ps faster than flat timing.
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}

# Name each view by its role, as the top reads them
set role [dict get {SS slow TT typical FF fast} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$role $views/$::env(DESIGN)_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
    if {$routed} {
        write_sdc $views/$::env(DESIGN).sdc
    }
}
