# Rotation lock ECO: fill, final database, DEF and netlist

source flow/eco_lock_load.tcl
load_stage $::env(ECO_INPUT) $::env(TOP_SDC_FUNC) 1

# Count the cells that the ECO added and the signal nets that reach them, which routing had to change
set start_places [read_start_places $::env(ECO_START_PLACES)]
set added 0
set nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_places [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] 1 }
    }
}
puts "ECO added $added cells; [dict size $nets] nets reach them"

# Fill every gap in the rows and connect the fill's supplies
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set results $::env(TOP_RESULTS)
write_db $results/11_final.odb
write_def $results/final.def
write_verilog $results/final.v
