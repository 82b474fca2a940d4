# Top global route and repair

source flow/top_load.tcl
load_stage $results/7_cts.odb $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)

# Route with part of every layer held back. M8 and M9 carry supply only.
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) $::env(TOP_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_CONGESTION_REPORT) -congestion_iterations 100
update_parasitics $::env(TOP_SDC_FUNC) estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# Repair slew and setup on the global routes, and route the changed nets again. Hold waits for the routed
# database: repaired here with both corners loaded, it padded 460 observation paths whose routed hold
# slack at the fast corner was then 50 ps or more, and one of them held the worst setup path.
global_route -start_incremental
balance_partition_clocks $::env(TOP_PARTITION_BALANCE_STEP)
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_design_both_modes
guide_west_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_CONGESTION_REPORT)
check_placement -verbose
update_parasitics $::env(TOP_SDC_FUNC) estimate_parasitics -global_routing
report_stage 8_global_route

write_db $results/8_global_route.odb
