# Flat timing of the top with its four partitions

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
sta::set_thread_count $::env(CHECK_THREADS)

# Read the cells and macros of the corner
source [file join [file dirname [file normalize [info script]]] .. cells.tcl]
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
source [file join [file dirname [file normalize [info script]]] top_session.tcl]
read_cell_libraries $platform $corner
read_memory_libraries $platform

# Link the top with the partition's netlist
puts "reading $::env(FLAT_PART_NETLIST)"
read_verilog $::env(FLAT_PART_NETLIST)
puts "reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tracker_top
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition]] != 1} {
        puts "FLAT ERROR: $partition is not in the linked top"
        exit 1
    }
}

# Read the parasitics of the top and its partitions, stitched into one flat file
# The timer keeps one network for each net, so a net that crosses a partition pin loses one level's wire when
# each level's SPEF is read on its own.
puts "reading $::env(FLAT_SPEF)"
read_spef $::env(FLAT_SPEF)

# Read the mode's constraints, relative to the project's root. Behind the tree, the port budgets count from
# the top's own registers, as in the top's flow and its sign-off, and the clock gates are opened in shift.
puts "reading $::env(FLAT_SDC), clocks $::env(FLAT_CLOCKS)"
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    if {[catch {read_top_constraints $::env(FLAT_SDC) $partitions} message]} {
        puts "FLAT ERROR: $message"
        exit 1
    }
    puts "FLAT gates opened [open_clock_gates]"
} else {
    set ::clock_tree_built 0
    read_sdc $::env(FLAT_SDC)
}

# Derate the partition's memories as its own constraints do, since they come with a typical view only
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Report the drivers without parasitics, then slack
report_unannotated_drivers FLAT
foreach {kind delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "FLAT %s wns %.1f tns %.1f failing %d" $kind $worst $total $failing]
}
report_checks -path_delay max -group_path_count 3 -digits 1 -format end
report_checks -path_delay min -group_path_count 3 -digits 1 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Compare each partition's clock pin with its registers' mean clock arrival
proc clock_arrival {pin} {
    set head "(clk_core ^) r "
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { return [list "" 0] }
    list [expr {$sum / $count}] $count
}

if {$::env(FLAT_ARRIVALS) && [llength [get_clocks -quiet clk_core]]} {
    set top_pins {}
    set part_pins [dict create]
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set name [get_full_name $pin]
        set owner [lindex [split $name /] 0]
        if {$owner in $partitions} {
            dict lappend part_pins $owner $pin
        } else {
            lappend top_pins $pin
        }
    }
    lassign [mean_arrival $top_pins] top_mean top_count
    puts [format "FLAT arrival top registers %s count %d" [expr {$top_mean eq "" ? "none" : [format %.1f $top_mean]}] $top_count]
    foreach partition $partitions {
        set loads [get_pins -quiet -of_objects [get_nets $partition/clk_core] -filter "direction == input"]
        set pin_arrival ""
        foreach load $loads {
            set arrival [clock_arrival $load]
            if {$arrival ne "" && ($pin_arrival eq "" || $arrival < $pin_arrival)} { set pin_arrival $arrival }
        }
        set pins [expr {[dict exists $part_pins $partition] ? [dict get $part_pins $partition] : {}}]
        lassign [mean_arrival $pins] mean count
        puts [format "FLAT arrival %s clock_pin %s registers %s count %d" $partition \
            [expr {$pin_arrival eq "" ? "none" : [format %.1f $pin_arrival]}] \
            [expr {$mean eq "" ? "none" : [format %.1f $mean]}] $count]
    }
}
puts "FLAT DONE"
