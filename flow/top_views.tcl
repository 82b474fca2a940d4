# Top hand-off views at one corner: Liberty, with the SDC and LEF at the slow corner

set ::timing_view 1
source flow/top_load.tcl
load_stage $results/11_final.odb $::env(TOP_SDC_FUNC) 1
set corner [lindex $corners 0]
set views $::env(TOP_VIEWS)
file mkdir $views

# Time the routed wires as sign-off extracts them (flow/extract.tcl). With the router's own extractor, about
# 15% more capacitance and 2% less resistance, the view was up to 20 ps faster than flat timing at its ports.
read_spef $::env(TOP_VIEWS_SPEF)

# Write the timing model of the top as a block, without the ports' driving cell
write_timing_model -library_name $::env(TOP_DESIGN)_$corner $views/$::env(TOP_DESIGN)_$corner.lib

if {$corner eq "slow"} {
    write_sdc $views/$::env(TOP_DESIGN).sdc
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP_DESIGN).lef
}
