# ECO on the routed partition, one corner a session

# Sign-off times one corner a session, and picks the register that the port budgets count from at that
# corner alone. With both corners in one session, the flow read hold 4.4 ps better than sign-off did, so
# hold is judged and repaired at FF (ECO_STEP hold) and setup at SS (ECO_STEP setup), each in its own run.
source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT) $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set step $::env(ECO_STEP)
set output [file rootname $::env(ECO_OUTPUT)]
set violations $::env(RESULTS_DIR)/reports/[file tail $output].drc.rpt
source flow/vt_recover.tcl

# Time on sign-off's extraction of the database as it stands. The constraints are read again once the wires
# are known, because each port budget counts from the register nearest the mean clock arrival at the moment
# they are read, and the loads that they set are timed rightly only once the parasitics are read after them.
# Chosen before the wires were read, that register left the flow's hold 2.7 ps above sign-off's.
proc time_extracted {stem} {
    set spef [signoff_parasitics $stem]
    read_parasitics $spef
    read_sdc $::env(SDC_FILE)
    read_parasitics $spef
}

proc router_markers {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Count what is left on sign-off's extraction
time_extracted $output.start
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [router_markers $violations]
puts [format "ECO %s at %s: setup %.1f ps, hold %.1f ps (margin %s ps), %d router violations" \
    $step $corner $setup_slack $hold_slack $::env(ECO_HOLD_MARGIN) $markers]

# A report step only times the database
if {$step eq "report"} {
    write_stage_summary [file tail $output]
    exit
}

# Hold counts as short below the margin that the flat timing of the top takes away
set short [expr {$step eq "hold" ? $hold_slack < $::env(ECO_HOLD_MARGIN) : $setup_slack < $::env(ECO_SETUP_MARGIN)}]
if {!$short && $markers == 0} {
    puts "ECO $step: nothing to fix, the database passes through unchanged"
} else {
    # Repair on the extracted wires, then route the nets that changed
    global_route -start_incremental
    if {$short && $step eq "hold"} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_repair_options
    } elseif {$short} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $violations -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    check_wiring
    puts "ECO $step: [router_markers $violations] router violations after the repair"
}

# Time on sign-off's extraction
time_extracted $output

# Give back the SLVT cells that setup does not need. The flavors share outline and pins, so the wires and
# the extraction stand.
if {$step eq "setup" && $::env(ECO_VT_RECOVER_MARGIN) ne ""} {
    set floor [expr {min($::env(ECO_VT_RECOVER_MARGIN), max(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]]))}]
    recover_threshold_voltage $floor $::env(ECO_HOLD_MARGIN) $::env(RESULTS_DIR)/reports/11_eco.vt.rpt
}
write_db $output.odb
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO %s at %s done: setup %.1f ps, hold %.1f ps" $step $corner $setup_slack $hold_slack]
write_stage_summary [file tail $output]
