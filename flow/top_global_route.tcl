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

# Repair on the global routes, hold with the delay cells too, and route the changed nets again. Slew is
# mended once more after hold, because chains of the weak delay cells broke the slew limit.
global_route -start_incremental
balance_partition_clocks $::env(TOP_PARTITION_INSERTION) $::env(TOP_PARTITION_BALANCE_STEP)
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}$::hold_repair_options
set_dont_use $::env(TOP_HOLD_CELLS)
repair_design_both_modes
guide_west_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_CONGESTION_REPORT)
check_placement -verbose
update_parasitics $::env(TOP_SDC_FUNC) estimate_parasitics -global_routing
report_stage 8_global_route

write_db $results/8_global_route.odb
