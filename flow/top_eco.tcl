# Top ECO: balance of the partitions' clock pins on the routed design

source flow/top_load.tcl
load_stage $::env(TOP_ECO_INPUT) $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)

# Time the routed design on sign-off's extraction
update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $results/10_eco.start]
report_stage 10_eco_start

# Report each partition's clock pin against its target at both corners, the mean register arrival less the
# partition's insertion delay at the slew that the pin sees, and return how late the partition's registers
# are at the slow and fast corner
proc clock_pin_errors {label} {
    set errors {}
    foreach partition [instances_of $::env(TOP_PARTITION)] {
        set pin [$partition getName]/$::env(TOP_PARTITION_CLOCK_PIN)
        set late {}
        foreach corner {slow fast} {
            set insertion [partition_insertion $pin $corner]
            set target [expr {[mean_clock_arrival clk_core $corner] - $insertion}]
            set arrival [pin_rise_arrival $pin $corner]
            lappend late [expr {$arrival - $target}]
            puts [format "BALANCE %s %s %s: %.1f ps against %.1f ps (insertion %.1f ps)" $label $pin $corner $arrival $target $insertion]
        }
        dict set errors $pin $late
    }
    return $errors
}

# Balancing buffers of a pin whose cell matches a pattern, nearest the pin first: the global route's and
# this stage's
proc pin_delay_buffers {pin pattern} {
    if {$pattern eq ""} { error "pin_delay_buffers: no cell pattern given for $pin" }
    set found {}
    set net [[get_pins $pin] net]
    while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} break
        set inst [$driver instance]
        if {![regexp {_clock_(delay|eco|fine)} [get_full_name $inst]]} break
        if {[string match $pattern [get_property $inst ref_name]]} { lappend found [get_full_name $inst] }
        set net [[get_pins [get_full_name $inst]/A] net]
    }
    return $found
}

# Balance the partitions' clock pins on sign-off's extraction, at both corners. The global route balanced
# them on estimated wires at the slow corner alone, and in release 1.0 sign-off's extraction put them 30 ps
# apart. For each pin, take out or add clock buffers and add small ones so that the partition's registers
# come nearest to the top's at the worse of the two corners, route the change and measure again.
lassign $::env(TOP_ECO_CLOCK_BUFFER_DELAY) big_slow big_fast
lassign $::env(TOP_ECO_CLOCK_FINE_DELAY) fine_slow fine_fast
set big_cell $::env(TOP_CTS_BUFFER)
set fine_cell $::env(TOP_ECO_CLOCK_FINE_BUFFER)
for {set round 1} {$round <= 2} {incr round} {
    set changed 0
    global_route -start_incremental
    dict for {pin late} [clock_pin_errors "round $round"] {
        lassign $late late_slow late_fast
        set bigs [pin_delay_buffers $pin $big_cell]
        set fines [pin_delay_buffers $pin $fine_cell]
        set best {}
        for {set big -[llength $bigs]} {$big <= 4} {incr big} {
            for {set fine -[llength $fines]} {$fine <= 3} {incr fine} {
                set slow [expr {$late_slow + $big * $big_slow + $fine * $fine_slow}]
                set fast [expr {$late_fast + $big * $big_fast + $fine * $fine_fast}]
                set cost [expr {max(abs($slow), abs($fast)) + 0.5 * (abs($big) + abs($fine))}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $big $fine $slow $fast] }
            }
        }
        lassign $best cost big fine slow fast
        set name [lindex [split $pin /] 0]
        foreach {count cell buffers suffix} [list $big $big_cell $bigs eco $fine $fine_cell $fines fine] {
            for {set index 0} {$index < -$count} {incr index} { remove_buffers [get_cells [lindex $buffers $index]] }
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${name}_clock_$suffix -net_name ${name}_clock_$suffix
            }
            incr changed [expr {abs($count)}]
        }
        puts [format "BALANCE round %d %s: %+d clock buffers, %+d small ones, expected %+.1f ps slow, %+.1f ps fast" \
            $round $pin $big $fine $slow $fast]
    }
    if {$changed == 0} {
        global_route -end_incremental
        break
    }
    route_changes 10_eco.balance_$round
}

# Trim each pin by the size and threshold voltage of its balancing buffers, which moves it by a few ps where
# the buffers above move it by 21 ps or more. A faster flavor takes off more delay at the slow corner than
# at the fast one, so the flavors also move the two corners apart. Every cell is tried for each buffer on
# the standing wires, nearest the pin first, in two passes, and the best one kept.
set means [dict create]
foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk_core $corner] }
proc pin_error {pin means} {
    set worst 0.0
    dict for {corner mean} $means {
        set target [expr {$mean - [partition_insertion $pin $corner]}]
        set worst [expr {max($worst, abs([pin_rise_arrival $pin $corner] - $target))}]
    }
    return $worst
}
set trimmed 0
global_route -start_incremental
foreach partition [instances_of $::env(TOP_PARTITION)] {
    set pin [$partition getName]/$::env(TOP_PARTITION_CLOCK_PIN)
    foreach pass {1 2} {
        foreach buffer [pin_delay_buffers $pin *] {
            set start [get_property [get_cells $buffer] ref_name]
            set best [list [pin_error $pin $means] $start]
            foreach cell $::env(TOP_ECO_CLOCK_TRIM_CELLS) {
                replace_cell [get_cells $buffer] $cell
                set error [pin_error $pin $means]
                if {$error < [lindex $best 0] - 0.1} { set best [list $error $cell] }
            }
            replace_cell [get_cells $buffer] [lindex $best 1]
            if {[lindex $best 1] ne $start} { incr trimmed }
            puts [format "BALANCE trim %d %s: %s from %s to %s, worse corner %.1f ps off" $pass $pin $buffer $start \
                {*}[lreverse $best]]
        }
    }
}
if {$trimmed} {
    route_changes 10_eco.trim
} else {
    global_route -end_incremental
}
clock_pin_errors balanced
report_stage 10_eco_balanced
write_db $::env(TOP_ECO_OUTPUT)
