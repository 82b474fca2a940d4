# Top detailed placement and timing repair

source flow/top_load.tcl
load_stage $results/5_1_scan_stitch.odb $::env(TOP_SDC_FUNC)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)

# Legalize, repair setup, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
guide_west_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a cell cut off from the rails
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Save the placed design, and the DEF for the sign-off's early check and for pictures
write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
write_verilog $results/6_detail_place.v
