# Top libraries and views

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
set_thread_count $::env(NUM_CORES)

# Read the technology, cells, the history memory and the partition abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(TOP_MEMORY).lef
read_lef $::env(TOP_PART_LEF)
set extract_lefs [list $platform/lef/$::env(TOP_MEMORY).lef $::env(TOP_PART_LEF)]

# Read the cells, the memory and the partition at each corner, slow alone unless TOP_CORNERS names more
set corner_names {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set process [dict get $corner_names $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        foreach family {SIMPLE AO OA} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_211120.lib.gz
        }
    }
    read_liberty {*}$option $platform/lib/NLDM/$::env(TOP_MEMORY).lib
    read_liberty {*}$option [string map [list _slow.lib _$corner.lib] $::env(TOP_PART_LIB)]
}

# Load the shared queries
source flow/query.tcl

# Read a saved stage with the constraints of one mode. Behind the clock tree the SDC times the ports from
# the registers' mean clock arrival, which it finds only with ::clock_tree_built set.
set ::hold_repair_options {}
proc load_stage {odb sdc {tree_built 0}} {
    read_db $odb
    set ::clock_tree_built $tree_built
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[file exists tools/hooks/top_repair.tcl]} { source tools/hooks/top_repair.tcl }
}

# Take the parasitics, read the constraints again and take the parasitics once more. Behind the tree each port
# budget counts from the register clock pin that is nearest the mean clock arrival when the constraints are
# read. Chosen before any wire was known, that pin stood 98 ps after the mean on the global routes, and the
# port paths into the partitions then missed by 50 ps. Loads that the constraints set after the parasitics
# are timed wrongly until the parasitics are taken again.
proc update_parasitics {sdc args} {
    {*}$args
    read_sdc $sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    {*}$args
}

# Rise arrival of a clock pin at one corner, midway between its early and late arrival as the mean register
# arrival counts it. The late arrival alone stood 15 ps after flat timing's figure at the slow corner.
proc pin_rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rise arrival at $pin: $text" }
    return [expr {($early + $late) / 2.0}]
}

# Rise slew at a clock pin at one corner, midway between early and late
proc pin_rise_slew {pin corner} {
    with_output_to_variable text { report_slews -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rise slew at $pin: $text" }
    return [expr {($early + $late) / 2.0}]
}

# Time from a partition's clock pin to the mean arrival at its registers, at one corner and for the slew that
# the pin sees. The partition's view stage writes it for a few slews next to each Liberty view, so the top's
# balance follows the partition build that it reads.
proc partition_insertion {pin corner} {
    set file [string map [list _slow.lib _$corner.insertion] $::env(TOP_PART_LIB)]
    if {![file exists $file]} { error "no insertion table $file: write the partition's views first" }
    set points {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew arrival]} { error "unreadable line in $file: $line" }
        lappend points [list $slew $arrival]
    }
    close $channel
    if {[llength $points] < 2} { error "$file holds fewer than two points" }

    # Interpolate between the two nearest slews, or extend the nearest end
    set slew [pin_rise_slew $pin $corner]
    set index 0
    while {$index < [llength $points] - 2 && $slew > [lindex $points [expr {$index + 1}] 0]} { incr index }
    lassign [lindex $points $index] slew0 arrival0
    lassign [lindex $points [expr {$index + 1}]] slew1 arrival1
    return [expr {$arrival0 + ($slew - $slew0) * ($arrival1 - $arrival0) / ($slew1 - $slew0)}]
}

# Clock each partition's pin the partition's insertion delay before the top's registers, so that the port
# budgets hold on both sides of the pin. The tree builder balances the pins on its own wire estimate. On the
# global routes the top's registers came out later against the pins, by 80 ps, and the port paths into the
# partitions missed by 50 ps. Delay each pin by clock buffers in front of it until it arrives within one
# step of the mean register arrival less the insertion delay, at the slow corner.
proc balance_partition_clocks {step} {
    set corner slow
    foreach partition [instances_of $::env(TOP_PARTITION)] {
        set pin [$partition getName]/$::env(TOP_PARTITION_CLOCK_PIN)
        set start [pin_rise_arrival $pin $corner]
        set added 0
        while {1} {
            set target [expr {[mean_clock_arrival clk_core $corner] - [partition_insertion $pin $corner]}]
            set arrival [pin_rise_arrival $pin $corner]
            if {$arrival >= $target - $step} break
            if {$added >= 12} { error "$pin still arrives at $arrival ps against $target ps after $added buffers" }
            insert_buffer -buffer_cell $::env(TOP_CTS_BUFFER) -load_pins [get_pins $pin] \
                -buffer_name [$partition getName]_clock_delay -net_name [$partition getName]_clock_delay
            estimate_parasitics -global_routing
            incr added
        }
        puts [format "BALANCE %s: %.1f ps before, %.1f ps after %d buffers, against %.1f ps" \
            $pin $start $arrival $added $target]
    }
}

# Ask more hold slack of the checks inside the partitions' views alone, where flat timing read hold at the
# scan inputs up to 3.6 ps worse than the view ("Top-level layout", section "Routing")
proc partition_hold_margin {} {
    set channel [open $::env(TOP_SDC_FUNC)]
    set found [regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk_core\]} [read $channel] -> base]
    close $channel
    if {!$found} { error "no hold uncertainty of clk_core in $::env(TOP_SDC_FUNC)" }
    set uncertainty [expr {$base + $::env(TOP_PARTITION_HOLD_MARGIN)}]
    foreach partition [instances_of $::env(TOP_PARTITION)] {
        set_clock_uncertainty -hold $uncertainty [get_pins [$partition getName]/$::env(TOP_PARTITION_CLOCK_PIN)]
    }
}

# Legalize the changed cells, close the open global routes, route the changed nets and time them on
# sign-off's extraction
proc route_changes {stem} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_ECO_DRC_REPORT) \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
    update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $::results/$stem]
}

# Mend slew, load and fanout in both modes. The functional constraints hold scan_en at 0, so that repair
# alone never sees the scan enable tree, whose slew the shift mode times: repair once more with it free.
proc repair_design_both_modes {} {
    repair_design
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# Name the clock port behind a clock pin, through buffers, inverters and, unless told not to, clock gates;
# empty if none
proc clock_port {iterm {through_gates 1}} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst]; break }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input ne "NULL" && !$through_gates} break
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Print a stage's slack, area and overflow-free summary; with slow and fast loaded, setup binds at the
# slow corner and hold at the fast one
proc report_stage {stage} {
    puts "STAGE $stage corners [join $::corners ,]"
    puts -nonewline "STAGE $stage setup "
    report_worst_slack -max -digits 1
    puts -nonewline "STAGE $stage setup "
    report_tns -max -digits 1
    puts -nonewline "STAGE $stage hold "
    report_worst_slack -min -digits 1
    puts -nonewline "STAGE $stage hold "
    report_tns -min -digits 1
    puts -nonewline "STAGE $stage "
    report_design_area
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr cells }
    }
    puts "STAGE $stage instances $cells"
}

# Put the buffers that repair adds between a partition's west pins and their ports into the rows west of
# that partition. The region keeps out every cell outside its group, so they would else be legalized into
# the spine, and their wires would run round the partitions.
proc guide_west_buffers {} {
    set block [ord::get_db_block]
    set guided 0
    foreach partition [instances_of $::env(TOP_PARTITION)] {
        regexp {([0-9]+)$} [$partition getName] -> index
        set group [$block findGroup [$partition getName]_west]
        set nets [lmap port [ports_matching [lmap prefix $::env(TOP_WEST_PREFIXES) { string cat $prefix $index _* }]] {
            [$block findBTerm $port] getNet
        }]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    incr guided
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] || [$pin isOutputSignal]} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    puts "Guided $guided buffers into the rows west of the partitions"
}
