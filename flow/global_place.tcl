# Global placement

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/4_scan.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place, timing- and routability-driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Buffer the ports and mend slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

write_db $::env(RESULTS_DIR)/5_global_place.odb
write_verilog $::env(RESULTS_DIR)/5_global_place.v
