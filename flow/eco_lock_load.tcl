# Rotation lock ECO: shared steps

source flow/top_load.tcl

# Read the worst slack of one side from the timer's report
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack $side -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} { error "unreadable slack report: $text" }
    return $slack
}

# Count the pins over their slew limit with scan_en free, which the shift mode times
proc slew_violations {} {
    unset_case_analysis [get_ports scan_en]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

# Database names escape the brackets of escaped Verilog names, and the timer's names do not
proc database_name {name} { string map {[ \\[ ] \\]} $name }

# Keep the start cells as they are in repair, and leave what the ECO added free
proc protect_start_cells {start_places} {
    set added {}
    foreach cell [get_cells *] {
        if {![dict exists $start_places [database_name [get_full_name $cell]]]} { lappend added $cell }
    }
    set_dont_touch [get_cells *]
    unset_dont_touch $added
    puts "ECO repair may change [llength $added] added cells; the start cells stay as they are"
}

# Read the places of the cells that the routed release held
proc read_start_places {file} {
    set places [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line name x y orient master
        dict set places $name [list $x $y $orient $master]
    }
    close $channel
    if {[dict size $places] == 0} { error "no start cells in $file" }
    return $places
}

# Legalize what the ECO added around the start cells, and fail if a start cell moved, changed or went
# Repair shifts a few cells beside those that it sizes or adds, start cells too, whatever their marks: put
# those back first. The legalizer moves LOCKED cells in this tool, so the start cells are held FIRM.
proc legalize_added {start_places} {
    set block [ord::get_db_block]
    set statuses [dict create]
    set shifted 0
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "start cell $name is gone" }
        lassign $place x y orient
        if {[concat [$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr shifted
        }
        set status [$inst getPlacementStatus]
        dict set statuses $name $status
        if {$status ni {FIRM COVER}} { $inst setPlacementStatus FIRM }
    }
    puts "ECO put back $shifted start cells that repair had shifted"
    detailed_placement
    set moved 0
    dict for {name status} $statuses {
        set inst [$block findInst $name]
        $inst setPlacementStatus $status
        if {[concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
            incr moved
            puts "Moved or resized $name"
        }
    }
    if {$moved} { error "$moved start cells moved or resized" }
}

# Route what changed since global_route -start_incremental and time it on sign-off's extraction
proc route_added {stem} {
    global_route -end_incremental
    detailed_route -output_drc $stem.drc.rpt \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
    update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $stem]
}
