# Top ECO on the routed design

source flow/top_load.tcl
load_stage $results/9_detail_route.odb $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)
set rules $platform/rcx_patterns.rules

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

# Time the routed design on extracted wires
update_parasitics $::env(TOP_SDC_FUNC) extract_parasitics -ext_model_file $rules -for_timing
report_stage 10_eco_start
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [slew_violations]

# Repair in rounds until setup meets its margin, hold meets, and no pin is over its slew limit: open the
# global routes, repair, legalize, route the changed nets, save before extraction, which drops the router's
# patches, and time again. The margin covers the difference between this extraction and sign-off's, which
# read a routed top 4.3 ps worse than here on one port path.
set margin $::env(TOP_ECO_SETUP_MARGIN)
set round 0
while {($setup < $margin || $hold < 0 || $slews > 0) && $round < $::env(TOP_ECO_ROUNDS)} {
    incr round
    puts "ECO round $round: setup $setup ps, hold $hold ps, $slews pins over their slew limit; repairing on the routed design"
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
    unset_dont_use $::env(TOP_HOLD_CELLS)
    repair_timing -hold -hold_margin 0 {*}$::hold_repair_options
    set_dont_use $::env(TOP_HOLD_CELLS)
    repair_design_both_modes
    guide_west_buffers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_ECO_DRC_REPORT) \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
    write_db $results/10_eco.odb
    update_parasitics $::env(TOP_SDC_FUNC) extract_parasitics -ext_model_file $rules -for_timing
    report_stage 10_eco_round_$round
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slews [slew_violations]
}

if {$round == 0} {
    puts "ECO: nothing to fix (setup $setup ps, hold $hold ps, $slews slew violations); the routed design passes through unchanged"
    file copy -force $results/9_detail_route.odb $results/10_eco.odb
    file mtime $results/10_eco.odb [clock seconds]
} elseif {$setup < $margin || $hold < 0 || $slews > 0} {
    puts "ECO: still missing after $round rounds (setup $setup ps, hold $hold ps, $slews slew violations)"
} else {
    puts "ECO: met after $round rounds (setup $setup ps, hold $hold ps, $slews slew violations)"
}
