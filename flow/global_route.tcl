# Global route and repair on the routes

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/8_clock_tree.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Route, stopping on any overflow
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $::env(RESULTS_DIR)/reports/9_global_route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
write_stage_summary 9_global_route.routed

# Repair slew and setup on the routes, then route the changed nets again. Hold waits for the routed
# database, where the ECO times one corner a session as sign-off does.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
write_stage_summary 9_global_route

write_db $::env(RESULTS_DIR)/9_global_route.odb
