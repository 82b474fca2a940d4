# Parasitic annotation of the flat checks

# Report the drivers without parasitics, and count those whose net has a load
proc report_unannotated_drivers {tag} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    puts $text
    set listed 0
    set loaded {}
    foreach line [split $text "\n"] {
        if {[string match "Found * partially unannotated drivers*" $line]} break
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        # Take a driver that cannot be looked up as one with a load, so that it fails the check
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set net [get_nets -quiet $name]
        } else {
            lappend loaded $name
            continue
        }
        # An unconnected pin gives the net NULL
        if {$net ni {{} NULL} && [llength [sta::net_load_pins $net]]} {
            lappend loaded $name
        }
    }
    puts "$tag unannotated listed $listed loaded [llength $loaded]"
    foreach name [lrange $loaded 0 9] {
        puts "$tag unannotated with a load: $name"
    }
}
