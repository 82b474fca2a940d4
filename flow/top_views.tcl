# Top hand-off views at one corner: SPEF and Liberty, with the SDC and LEF at the slow corner

set ::timing_view 1
source flow/top_load.tcl
load_stage $results/11_final.odb $::env(TOP_SDC_FUNC) 1
set corner [lindex $corners 0]
set views $::env(TOP_VIEWS)
file mkdir $views

# Extract the routed wires and write them out, then time from the written file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP_DESIGN)_$corner.spef
read_spef $views/$::env(TOP_DESIGN)_$corner.spef

# Write the timing model of the top as a block, without the ports' driving cell
write_timing_model -library_name $::env(TOP_DESIGN)_$corner $views/$::env(TOP_DESIGN)_$corner.lib

if {$corner eq "slow"} {
    write_sdc $views/$::env(TOP_DESIGN).sdc
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP_DESIGN).lef
}
