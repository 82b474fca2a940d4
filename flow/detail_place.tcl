# Detailed placement and timing repair

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/6_scan_stitch.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Legalize, repair setup, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a cell cut off from the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Save the placed design for the sign-off's early check and the equivalence check
write_db $::env(RESULTS_DIR)/7_detail_place.odb
write_def $::env(RESULTS_DIR)/7_detail_place.def
write_verilog $::env(RESULTS_DIR)/7_detail_place.v
