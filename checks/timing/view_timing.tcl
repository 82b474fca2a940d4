# Partition input slack, through the view or flat

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
sta::set_thread_count $::env(CHECK_THREADS)
source [file join [file dirname [file normalize [info script]]] .. cells.tcl]
source [file join [file dirname [file normalize [info script]]] top_session.tcl]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
set partitions {u_part0 u_part1 u_part2 u_part3}

# Read the cells and macros of the corner
read_cell_libraries $platform $corner
read_memory_libraries $platform

# Link the top with the partition's view, or flat with the partition's netlist
if {$kind eq "view"} {
    puts "reading $::env(VIEW_PART_LIB)"
    read_liberty $::env(VIEW_PART_LIB)
} else {
    puts "reading $::env(VIEW_PART_NETLIST)"
    read_verilog $::env(VIEW_PART_NETLIST)
}
puts "reading $::env(VIEW_TOP_NETLIST)"
read_verilog $::env(VIEW_TOP_NETLIST)
link_design tracker_top
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1} {
        puts "VIEW ERROR: $partition is not in the linked top"
        exit 1
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$hierarchical != ($kind eq "flat")} {
        puts "VIEW ERROR: $partition is [expr {$hierarchical ? {hierarchical} : {a leaf cell}}] in the $kind session"
        exit 1
    }
}

# Give the partition-side leaf pins of a hierarchical pin, or the pin itself when it is a leaf
proc inner_loads {pin} {
    if {![get_property $pin is_hierarchical]} { return [list $pin] }
    set prefix "[file dirname [get_full_name $pin]]/"
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[get_property $load is_hierarchical]} continue
        if {[string first $prefix [get_full_name $load]] == 0} { lappend loads $load }
    }
    return $loads
}

# Give the constant that case analysis puts on a pin, or an empty string
proc pin_constant {pin} {
    foreach load [inner_loads $pin] {
        set value [sta::pin_sim_logic_value $load]
        if {$value in {0 1}} { return $value }
    }
    return ""
}

# Read the parasitics: the top's through the view, or flat both levels stitched into one file, so that the nets
# that cross a partition pin keep the wires of both levels
if {$kind eq "flat"} {
    puts "reading $::env(VIEW_FLAT_SPEF)"
    read_spef $::env(VIEW_FLAT_SPEF)
} else {
    puts "reading $::env(VIEW_TOP_SPEF)"
    read_spef $::env(VIEW_TOP_SPEF)
}

# Read the mode's constraints as the top's flow reads them, and open the clock gates in shift
if {[catch {read_top_constraints $::env(VIEW_SDC) $partitions \
        [expr {$kind eq "view" ? "top" : $::env(VIEW_BUDGETS)}]} message]} {
    puts "VIEW ERROR: $message"
    exit 1
}
suppress_msg 1010
puts "VIEW GATES [open_clock_gates]"

# Derate the partition's memories as its own constraints do, since they come with a typical view only
if {$kind eq "flat"} {
    foreach macro {fakeregfile_64x64 fakeram7_64x256} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    }
}
report_unannotated_drivers VIEW

# Name the reference pin of each clock's port budgets, with its early and late arrival
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock label
    sta::with_output_to_variable text [list report_arrival -digits 3 $::clock_arrival::chosen($name)]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        lassign {none none} early late
    }
    puts "VIEW REFERENCE $clock $label $early $late"
}

# Input pin groups of the partition
set groups {
    obs {obs_valid obs_data[*]}
    jones {jones_*}
    configuration {cfg_*}
    scan {scan_in[*]}
    scan_enable {scan_en}
    reset {rst_n}
}

# Check that the groups hold every input pin but the clock
set grouped {}
foreach {group patterns} $groups {
    foreach pin [get_pins -quiet [lmap pattern $patterns { string cat u_part0/ $pattern }]] {
        dict set grouped [get_full_name $pin] $group
    }
}
foreach pin [get_pins u_part0/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "u_part0/clk_core"} continue
    if {![dict exists $grouped [get_full_name $pin]]} {
        puts "VIEW ERROR: input [get_full_name $pin] is in no group"
        exit 1
    }
}

# Find the worst path into each group of each partition. Through the view a path ends at the partition's
# pin. Flat, it passes the hierarchical pin and ends inside the partition, at a register, clock gate or memory.
# Path ends are freed by the next search, so only their slack and pins are kept.
set worst_paths {}
foreach delay {min max} {
    foreach {group patterns} $groups {
        foreach partition $partitions {
            set pins [get_pins [lmap pattern $patterns { string cat $partition/ $pattern }]]
            if {$kind eq "view"} {
                set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                    -sort_by_slack]
            } else {
                set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack]
            }
            set found ""
            set outside 0
            foreach end $ends {
                if {[string first $partition/ [get_full_name [get_property $end endpoint]]] == 0} {
                    set found $end
                    break
                }
                incr outside
            }
            if {$found eq ""} {
                set constants [lsort -unique [lmap pin $pins { pin_constant $pin }]]
                set reason [expr {[llength $constants] == 1 && $constants in {0 1} ? "constant_$constants" : "unconstrained"}]
                puts [format "VIEW SLACK %s %s %s none %d %s outside %d" $delay $group $partition [llength $pins] \
                    $reason [llength $ends]]
                continue
            }
            set slack [get_property $found slack]
            set start [get_property $found startpoint]
            set endpoint [get_property $found endpoint]
            puts [format "VIEW SLACK %s %s %s %.2f %d %s %s outside %d" $delay $group $partition $slack [llength $pins] \
                [get_full_name $start] [get_full_name $endpoint] $outside]
            if {![dict exists $worst_paths $delay,$group] || $slack < [lindex [dict get $worst_paths $delay,$group] 0]} {
                dict set worst_paths $delay,$group [list $slack $start $endpoint $pins]
            }
        }
    }
}

# Give each pin's worst slack: at the view's pin, or flat at the partition-side loads of its net
foreach delay {min max} {
    foreach {group patterns} $groups {
        foreach partition $partitions {
            foreach pin [get_pins [lmap pattern $patterns { string cat $partition/ $pattern }]] {
                set worst ""
                foreach load [inner_loads $pin] {
                    set slack [get_property $load slack_$delay]
                    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} { set worst $slack }
                }
                puts [format "VIEW PIN %s %s %s %s" $delay $group [get_full_name $pin] \
                    [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
            }
        }
    }
}

# Report the worst path of each group with its clock paths expanded
dict for {key entry} $worst_paths {
    lassign [split $key ,] delay group
    lassign $entry slack start endpoint pins
    puts "VIEW PATH $delay $group"
    report_checks -from $start -through $pins -to $endpoint -path_delay $delay -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 2
}
puts "VIEW DONE"
