# Views of the partition for the top, one corner (CORNER) to a session

source flow/load.tcl
set ::timing_view 1
set routed [expr {$::env(ABSTRACT_STAGE) ne "7_detail_place"}]
set ::clock_tree_built $routed
load_stage $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb $::env(SDC_FILE)
if {$routed} {
    # The routed wires as sign-off extracts them (flow/extract.tcl). The router's own extractor gave about
    # 15% more capacitance and 2% less resistance, and views that were up to 20 ps faster than flat timing.
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}

# Name each view by its role, as the top reads them
set role [dict get {SS slow TT typical FF fast} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$role $views/$::env(DESIGN)_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
    if {$routed} {
        write_sdc $views/$::env(DESIGN).sdc
    }
}

# Write the mean register arrival from the clock pin for a range of slews at the pin. The top balances each
# partition's clock pin against it, so that the partition's registers are clocked with the top's.
if {$routed} {
    set clock_port $::env(CLOCK_PORT)
    set table [open $views/$::env(DESIGN)_$role.insertion w]
    puts $table "# $::env(DESIGN) $clock_port, corner $corner: slew at the pin and mean register arrival (ps)"
    foreach slew {0 10 20 30 40} {
        set_input_transition $slew [get_ports $clock_port]
        puts $table [format "%s %.2f" $slew [mean_clock_arrival $clock_port]]
    }
    close $table
}
