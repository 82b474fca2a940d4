# Fill and final database

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/11_eco.odb $::env(SDC_FILE)

# Write the netlist ahead of the fill, which has no logic
write_verilog $::env(RESULTS_DIR)/final.v

# Fill every gap in the rows, taps stay where they are. The fill of each gap takes the implant of its
# neighbours, so every threshold voltage needs its own fillers.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/12_final.odb
write_def $::env(RESULTS_DIR)/final.def

read_parasitics [signoff_parasitics $::env(RESULTS_DIR)/12_final]
write_stage_summary 12_final
