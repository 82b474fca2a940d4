# Standard-cell power of one level over one window

set platform $::env(PLATFORM_DIR)
sta::set_thread_count $::env(CHECK_THREADS)

# Read the typical cells, the memories and the netlist
source [file join [file dirname [file normalize [info script]]] read_level.tcl]

# Read parasitics, when the netlist has any
if {$::env(POWER_SPEF) ne ""} {
    puts "reading $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "no parasitics: wire load left out"
}

# Drive and load the ports, with no clock
# The simulation gives the clock pins their activity, as it does every other pin.
source $::env(POWER_PORTS)

# Annotate every pin from the activity of its net
puts "reading $::env(POWER_ACTIVITY)"
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    lassign $line name density duty
    set activity($name) [list $density $duty]
}
close $stream

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

set annotated 0
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [plain $port]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
}
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set name [plain $net]
    if {![info exists activity($name)]} {
        lappend missing [plain $pin]
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
}
puts "ANNOTATED $annotated"
puts "UNANNOTATED [llength $missing]"
foreach name [lrange $missing 0 19] {
    puts "unannotated $name"
}

# Report every instance with its cell
foreach inst [get_cells *] {
    puts "CELL [plain $inst] [get_property $inst ref_name]"
}
report_power -digits 9
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
puts "INSTANCES written"
