# Abstract views of the placed partition: LEF and one timing model for the corner in CORNER

source flow/load.tcl
set ::timing_view 1
load_stage $::env(RESULTS_DIR)/7_detail_place.odb $::env(SDC_FILE)
estimate_parasitics -placement

# Name each view by its role, as the top reads them
set role [dict get {SS slow TT typical FF fast} $corner]
set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$role $views/$::env(DESIGN)_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
