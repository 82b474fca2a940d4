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

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
report_stage 10_eco_start
set setup [worst_slack -max]
set hold [worst_slack -min]

# Repair in rounds until both sides meet: open the global routes, repair, legalize, route the changed nets,
# save before extraction, which drops the router's patches, and time again
set round 0
while {($setup < 0 || $hold < 0) && $round < $::env(TOP_ECO_ROUNDS)} {
    incr round
    puts "ECO round $round: setup $setup ps, hold $hold ps; repairing on the routed design"
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
    unset_dont_use $::env(TOP_HOLD_CELLS)
    repair_timing -hold -hold_margin 0
    set_dont_use $::env(TOP_HOLD_CELLS)
    repair_design
    guide_west_buffers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_ECO_DRC_REPORT) \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
    write_db $results/10_eco.odb
    extract_parasitics -ext_model_file $rules -for_timing
    report_stage 10_eco_round_$round
    set setup [worst_slack -max]
    set hold [worst_slack -min]
}

if {$round == 0} {
    puts "ECO: nothing to fix (setup $setup ps, hold $hold ps); the routed design passes through unchanged"
    file copy -force $results/9_detail_route.odb $results/10_eco.odb
    file mtime $results/10_eco.odb [clock seconds]
} elseif {$setup < 0 || $hold < 0} {
    puts "ECO: still missing after $round rounds (setup $setup ps, hold $hold ps)"
} else {
    puts "ECO: met after $round rounds (setup $setup ps, hold $hold ps)"
}
