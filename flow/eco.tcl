# ECO on the routed partition: setup, hold and router violations that are left

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/10_detail_route.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set output $::env(RESULTS_DIR)/11_eco
set violations $::env(RESULTS_DIR)/reports/11_eco.drc.rpt

proc router_markers {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Count what is left on sign-off's extraction
read_parasitics [signoff_parasitics $output.start]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [router_markers $violations]
puts [format "ECO: setup %.1f ps, hold %.1f ps (margin %s ps), %d router violations" \
    $setup_slack $hold_slack $::env(ECO_HOLD_MARGIN) $markers]

# Hold counts as short below the margin that the flat timing of the top takes away
set setup_short [expr {$setup_slack < 0}]
set hold_short [expr {$hold_slack < $::env(ECO_HOLD_MARGIN)}]
if {!$setup_short && !$hold_short && $markers == 0} {
    puts "ECO: nothing to fix, the routed database passes through unchanged"
} else {
    # Repair timing on the extracted wires, then route the nets that changed
    if {$setup_short || $hold_short} {
        global_route -start_incremental
        if {$setup_short} { repair_timing -setup }
        if {$hold_short} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_repair_options }
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
    }
    detailed_route -output_drc $violations -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    check_wiring
    puts "ECO: [router_markers $violations] router violations after the repair"
}

# Save, and time on sign-off's extraction
write_db $output.odb
read_parasitics [signoff_parasitics $output]
write_stage_summary 11_eco
