# Constraints of one mode on a finished level

# Load the final database of the level (MODE_LEVEL part or top) with the mode's SDC. Both levels have their
# clock trees built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
if {$::env(MODE_LEVEL) eq "top"} {
    source flow/top_load.tcl
    load_stage $results/11_final.odb $::env(MODE_SDC) 1
} else {
    source flow/load.tcl
    load_stage $::env(RESULTS_DIR)/12_final.odb $::env(MODE_SDC)
}

# Write the constraints as the timer holds them, with every variable and helper resolved
file mkdir [file dirname $::env(MODE_OUT)]
write_sdc $::env(MODE_OUT)
puts "Wrote $::env(MODE_OUT) from $::env(MODE_SDC)"
