# Top finishing: fill, supplies, final database, DEF and netlist

source flow/top_load.tcl
load_stage $results/10_eco.odb $::env(TOP_SDC_FUNC) 1

# Fill every gap in the rows and connect the fill's supplies
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/11_final.odb
write_def $results/final.def
write_verilog $results/final.v
