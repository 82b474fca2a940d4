# Top ECO: timing repair on the routed design, one corner a session

# Sign-off times one corner a session, and picks the register that the port budgets count from at that
# corner alone, so hold is judged and repaired at the fast corner (TOP_ECO_STEP hold) and setup at the slow
# one (setup), each in a run of its own. A report step only times the database.
source flow/top_load.tcl
load_stage $::env(TOP_ECO_INPUT) $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)
set step $::env(TOP_ECO_STEP)
set stem [file rootname [file tail $::env(TOP_ECO_OUTPUT)]]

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

# Time the routed design on sign-off's extraction
update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $results/$stem.start]
report_stage ${stem}_start
if {$step eq "report"} {
    puts [format "ECO report at %s: setup %s ps, hold %s ps, %d pins over their slew limit" \
        $corners [worst_slack -max] [worst_slack -min] [slew_violations]]
    exit
}

# Repair one side until it meets its margin and no pin is over its slew limit, on the routed design: open
# the global routes, repair, legalize, route the changed nets, save, and time again
set margin [expr {$step eq "hold" ? $::env(TOP_ECO_HOLD_MARGIN) : $::env(TOP_ECO_SETUP_MARGIN)}]
set side [expr {$step eq "hold" ? "-min" : "-max"}]
if {$step eq "hold"} { partition_hold_margin }
set slack [worst_slack $side]
set slews [slew_violations]
set round 0

# Keep the size of the input ports' buffers, chain starts included, in hold repair. At the fast corner the
# repair made the buffer beside scan_in[35] a delay cell, which drove the 60 um wire to its first flop at
# 411 ps of slew at the slow corner (limit 320 ps). The slow session's slew repair sized it back up, which
# broke hold at the fast corner again. Hold repair pads behind these buffers instead.
set port_buffers [get_cells -quiet {input* scan_in_buffer_*}]
while {($slack < $margin || $slews > 0) && $round < $::env(TOP_ECO_ROUNDS)} {
    incr round
    puts "ECO $step round $round at $corners: slack $slack ps, $slews pins over their slew limit; repairing"
    global_route -start_incremental
    if {$step eq "hold"} {
        unset_dont_use $::env(TOP_HOLD_CELLS)
        set_dont_touch $port_buffers
        repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
        unset_dont_touch $port_buffers
        set_dont_use $::env(TOP_HOLD_CELLS)
    } else {
        repair_timing -setup -setup_margin $margin -skip_buffer_removal
    }
    repair_design_both_modes
    guide_west_buffers
    route_changes ${stem}_round_$round
    if {$step eq "hold"} { partition_hold_margin }
    report_stage ${stem}_round_$round
    set slack [worst_slack $side]
    set slews [slew_violations]
}
set result [expr {$slack < $margin || $slews > 0 ? "still missing" : "met"}]
puts "ECO $step at $corners: $result after $round rounds (slack $slack ps against $margin ps, $slews slew violations)"
write_db $::env(TOP_ECO_OUTPUT)
