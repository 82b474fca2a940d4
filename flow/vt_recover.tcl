# Threshold voltage recovery

# Swap SLVT cells to their LVT twins where every path through them keeps at least setup_margin ps of setup
# slack. Hold slack near a swapped cell may drop only where it stays at or above hold_margin ps. The ASAP7
# flavours of a cell differ only in their implant layers, so a routed database keeps its wires. A report
# file, when given, lists the SLVT cells that stay and the worst path through each.
proc recover_threshold_voltage {setup_margin hold_margin {report ""}} {
    set start [clock milliseconds]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set worst_slack {{pins property} {
        set worst 1e30
        foreach pin $pins {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
        return $worst
    }}

    # Floors of both checks: the margin, or the worst slack at the start where that is lower
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set floor [dict create max [expr {min($setup_margin, $setup_before)}] min [expr {min($hold_margin, $hold_before)}]]

    # Leave out the cells on port paths, whose delays the partition's timing views pass on to the top
    set port_cells {}
    foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
        dict set port_cells [get_full_name $inst] 1
    }

    # Pick the SLVT cells with an LVT twin of the same outline and pins
    set candidates {}
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> function]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $function]} continue
        set name [$inst getName]
        set twin [$db findMaster ${function}_ASAP7_75t_L]
        set pins [get_pins -of_objects [get_cells $name]]
        if {1 in [lmap pin $pins { sta::is_clock $pin }]} {
            set reason clock
        } elseif {[$inst isDoNotTouch]} {
            set reason dont_touch
        } elseif {[dict exists $port_cells $name]} {
            set reason port
        } elseif {$twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq ""
                  || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
                  || [lsort [lmap term [$twin getMTerms] { $term getName }]]
                     ne [lsort [lmap term [$master getMTerms] { $term getName }]]} {
            set reason twin
        } else {
            # Watch the outputs of the cells on every net of this one too. The timer keeps one slew for each
            # pin, so a slower edge into a full adder also slows the paths through its other inputs, and the
            # load on one of its outputs moves the delay to the other.
            set watched {}
            foreach net [get_nets -quiet -of_objects $pins] {
                foreach pin [get_pins -quiet -of_objects $net] {
                    lappend watched {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
                }
            }
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            lappend candidates [list [apply $worst_slack $outputs slack_max] $name [$master getName] [$twin getName] \
                [lsort -unique $watched]]
            continue
        }
        dict lappend kept $reason $name
    }

    # Swap the cells with the most slack first, and take a swap back that leaves a path under a margin
    set swaps {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master twin watched
        if {$slack < $setup_margin} {
            dict lappend kept slack $name
            continue
        }
        set setup [apply $worst_slack $watched slack_max]
        set hold [apply $worst_slack $watched slack_min]
        replace_cell $name $twin
        if {[apply $worst_slack $watched slack_max] < min($setup, $setup_margin)
            || [apply $worst_slack $watched slack_min] < min($hold, $hold_margin)} {
            replace_cell $name $master
            dict lappend kept slack $name
        } else {
            dict set swaps $name $master
        }
    }

    # Take back the swaps on and beside the worst path while it misses its floor. Slews reach further than
    # the cells watched above.
    set taken_back 0
    while {1} {
        set failing [lmap check {max min} {
            if {[sta::time_sta_ui [sta::worst_slack_cmd $check]] >= [dict get $floor $check]} continue
            set check
        }]
        if {$failing eq ""} break
        set path [lindex [find_timing_paths -path_delay [lindex $failing 0]] 0]
        set path_pins [lmap point [get_property $path points] { get_property $point pin }]
        set undone 0
        set near [concat [get_fanin -to $path_pins -levels 3 -only_cells] [get_fanout -from $path_pins -levels 1 -only_cells]]
        foreach inst [lsort -unique $near] {
            set name [get_full_name $inst]
            if {![dict exists $swaps $name]} continue
            replace_cell $name [dict get $swaps $name]
            dict unset swaps $name
            dict lappend kept slack $name
            incr undone
        }
        if {!$undone} {
            error "slack under its floor on a path without swapped cells near it,\
                [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        incr taken_back $undone
    }

    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set summary [lmap reason {slack port clock dont_touch twin} {
        format "%s %d" $reason [expr {[dict exists $kept $reason] ? [llength [dict get $kept $reason]] : 0}]
    }]
    puts [format "VT: %d of %d SLVT cells swapped to LVT at margins of %.1f ps (setup) and %.1f ps (hold), kept for %s" \
        [dict size $swaps] [expr {[dict size $swaps] + [llength [concat {*}[dict values $kept]]]}] \
        $setup_margin $hold_margin [join $summary ", "]]
    puts [format "VT: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d swaps taken back near the worst paths, %.1f s" \
        $setup_before $setup_after $hold_before $hold_after $taken_back [expr {([clock milliseconds] - $start) / 1000.0}]]

    # List the cells that stay, with the worst path through each
    if {$report ne ""} {
        set stream [open $report w]
        puts $stream "reason\tinstance\tmaster\tslack\tstartpoint\tendpoint"
        dict for {reason names} $kept {
            foreach name $names {
                set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
                set path [lindex [find_timing_paths -through $outputs -path_delay max] 0]
                if {$path eq ""} {
                    puts $stream "$reason\t$name\t[get_property [get_cells $name] ref_name]\t-\t-\t-"
                    continue
                }
                puts $stream [format "%s\t%s\t%s\t%.2f\t%s\t%s" $reason $name [get_property [get_cells $name] ref_name] \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        close $stream
    }
    return [dict size $swaps]
}
