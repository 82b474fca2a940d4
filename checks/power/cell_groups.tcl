# Cell groups and port loads of one level

set platform $::env(PLATFORM_DIR)
sta::set_thread_count $::env(CHECK_THREADS)

# Read the typical cells, the memories and the netlist
source [file join [file dirname [file normalize [info script]]] read_level.tcl]

# Time the mode with a built tree
puts "reading $::env(POWER_SDC)"
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF

# Keep only the port drivers and loads for the power sessions
write_sdc -digits 9 $::env(POWER_PORTS).full
set full [open $::env(POWER_PORTS).full]
set ports [open $::env(POWER_PORTS) w]
puts $ports "set_cmd_units -time ns -capacitance pF"
while {[gets $full line] >= 0} {
    if {[regexp {^(set_load|set_driving_cell|set_input_transition) } $line]} {
        puts $ports $line
    }
}
close $full
close $ports

# List registers by clock, then every cell whose output carries a clock
proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

set groups [open $::env(POWER_GROUPS) w]
foreach clock [all_clocks] {
    foreach inst [all_registers -cells -clock $clock] {
        puts $groups "sequential [get_name $clock] [plain $inst]"
    }
}
foreach inst [all_registers -cells] {
    puts $groups "sequential - [plain $inst]"
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    foreach clock [get_property $pin clocks] {
        puts $groups "clock [get_name $clock] [plain [get_cells -of_objects $pin]]"
    }
}
close $groups
puts "GROUPS written"
