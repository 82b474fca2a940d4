# Port slacks of the top, flat or as its Liberty view

set platform $::env(PLATFORM_DIR)
set corner $::env(LIBERTY_CORNER)
sta::set_thread_count $::env(CHECK_THREADS)
source [file join [file dirname [file normalize [info script]]] .. cells.tcl]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# Link the flat top with its partitions and their parasitics, or the view inside a wrapper of the same ports
if {$::env(LIBERTY_KIND) eq "flat"} {
    read_cell_libraries $platform $corner
    read_memory_libraries $platform
    puts "reading $::env(LIBERTY_PART_NETLIST) and $::env(LIBERTY_TOP_NETLIST)"
    read_verilog $::env(LIBERTY_PART_NETLIST)
    read_verilog $::env(LIBERTY_TOP_NETLIST)
    link_design tracker_top
    puts "reading $::env(LIBERTY_SPEF)"
    read_spef $::env(LIBERTY_SPEF)
} else {
    # Read the view first, since the first library sets the units of the constraints
    puts "reading $::env(LIBERTY_VIEW)"
    read_liberty $::env(LIBERTY_VIEW)
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $::env(LIBERTY_WRAPPER)
    link_design tracker_top_model
}

# Read the functional constraints as the view was written, without the ports' driving cell, and count every
# port budget from the clock's edge at its port. A reference pin inside the top has no counterpart in the view.
set ::timing_view 1
set ::clock_tree_built 0
puts "reading $::env(LIBERTY_SDC)"
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]

# Derate the partition's memories in the flat run, as its own constraints do. The view takes the constraints'
# derates as a cell, the way the top times the partition's view.
if {$::env(LIBERTY_KIND) eq "flat"} {
    foreach macro {fakeregfile_64x64 fakeram7_64x256} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    }
}

# Drop the exceptions on the ports in both runs, since no Liberty arc can carry them. The reset ports' bound
# ignores the clock latency, which a recovery arc of the view counts from the clock port.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

# Report the setup slack of every port but the clocks
if {$::env(LIBERTY_KIND) eq "flat"} {
    report_unannotated_drivers LIBERTY
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set count 0
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    # Take a port without a load as unconstrained, whatever slack its vertex holds
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
    set slack [get_property $port slack_max]
    set text [expr {![llength $loads] || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
    puts "PORT [get_full_name $port] [get_property $port direction] $text"
    incr count
}
puts "LIBERTY DONE $count ports"
