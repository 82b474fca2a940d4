# Scan chains in clock leaf order

# The flop or scan port behind a scan input, through the buffers and inverters that repair put there
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $net] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst $net] }
        if {![regexp {^(BUF|INV|HB)} $master]} { error "scan net [$net getName] is driven by $master" }
        set net [[$inst findITerm A] getNet]
    }
}

# Restitch the chains so that flops on one clock leaf follow each other. The chains keep their flops,
# ports and the order in which their leaves are first met; only the links between leaves see skew.
# A chain still never ends on a flop whose name matches last_excluded (a synchronizer's first stage).
proc order_chains_by_leaf {block chains {last_excluded ""}} {
    set successor {}
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        lassign [scan_source [$inst findITerm SI]] kind source
        dict set successor [expr {$kind eq "port" ? $source : [$source getName]}] $inst
    }

    set chained 0
    set links_before 0
    set links_after 0
    foreach chain $chains {
        # Walk the chain as stitched
        set members {}
        set key "scan_in\[$chain\]"
        while {[dict exists $successor $key]} {
            set inst [dict get $successor $key]
            lappend members $inst
            set key [$inst getName]
        }
        incr chained [llength $members]
        set first_si_net [[[lindex $members 0] findITerm SI] getNet]

        # Group the flops by leaf, in the order in which each leaf is first met
        set rank {}
        set ordered {}
        set position 0
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $rank $leaf]} { dict set rank $leaf [dict size $rank] }
            lappend ordered [list $inst [dict get $rank $leaf] $position]
            incr position
        }
        set new_members [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $entry 0 }]
        if {$last_excluded ne ""} {
            set end [expr {[llength $new_members] - 1}]
            while {$end > 0 && [string match $last_excluded [[lindex $new_members $end] getName]]} { incr end -1 }
            set new_members [concat [lreplace $new_members $end $end] [list [lindex $new_members $end]]]
        }
        incr links_before [leaf_changes $members]
        incr links_after [leaf_changes $new_members]

        # Stitch again: the first flop keeps the scan input's net, each next one hangs on the last QN
        set old_nets {}
        set previous $first_si_net
        foreach inst $new_members {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out_buffer [$block findInst scan_out_buffer_$chain]
        if {$out_buffer eq "NULL"} { error "no scan_out_buffer_$chain" }
        set out_input [$out_buffer findITerm A]
        lappend old_nets [$out_input getNet]
        $out_buffer setDoNotTouch 0
        $out_input disconnect
        $out_input connect $previous
        $out_buffer setDoNotTouch 1

        # Remove buffers and inverters left driving nothing
        foreach net [lsort -unique $old_nets] {
            if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
            if {![regexp {^(BUF|INV|HB)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
            remove_dead_drivers $net
        }
        puts "Chain $chain: [llength $new_members] flops on [dict size $rank] clock leaves"
    }
    if {$chained != $flops} { error "chains hold $chained of $flops scan flops" }
    puts "Links between flops on different clock leaves: $links_before before, $links_after after"
}

proc leaf_changes {members} {
    set changes 0
    set last ""
    foreach inst $members {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $leaf ne $last} { incr changes }
        set last $leaf
    }
    return $changes
}
