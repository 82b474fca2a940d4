# Top detailed route

source flow/top_load.tcl
load_stage $results/8_global_route.odb $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Route on the guides of the global route, up to the top signal layer
detailed_route -output_drc $::env(TOP_ROUTE_DRC_REPORT) \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)

# Save the routed design, and time it on sign-off's extraction
write_db $results/9_detail_route.odb
update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $results/9_detail_route]
report_stage 9_detail_route
