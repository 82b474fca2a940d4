# Detailed route

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/9_global_route.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route, and give up after the time limit rather than wait on a route that does not converge
set violations $::env(RESULTS_DIR)/reports/10_detail_route.drc.rpt
detailed_route -output_drc $violations -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_wiring

# Save, and time on sign-off's extraction
write_db $::env(RESULTS_DIR)/10_detail_route.odb
read_parasitics [signoff_parasitics $::env(RESULTS_DIR)/10_detail_route]
write_stage_summary 10_detail_route
