# Rotation lock ECO: timing repair, one corner a session

# Hold is repaired at the fast corner (ECO_STEP hold) and setup at the slow one (setup), each in a run of its
# own, as sign-off times them. The start cells keep their sizes and places: repair buffers and sizes only
# what the ECO added, and inserts buffers on old nets. A report step only times the database.
source flow/eco_lock_load.tcl
load_stage $::env(ECO_INPUT) $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)
set step $::env(ECO_STEP)
set stem [file rootname $::env(ECO_OUTPUT)]
set start_places [read_start_places $::env(ECO_START_PLACES)]

# Time the routed design on sign-off's extraction
update_parasitics $::env(TOP_SDC_FUNC) read_parasitics [signoff_parasitics $stem.start]
report_stage [file tail $stem]_start
if {$step eq "report"} {
    puts [format "ECO report at %s: setup %s ps, hold %s ps, %d pins over their slew limit" \
        $corners [worst_slack -max] [worst_slack -min] [slew_violations]]
    report_checks -path_delay [expr {$corners eq "fast" ? "min" : "max"}] -group_path_count 5 -digits 1
    exit
}

# Keep the start cells as they are
protect_start_cells $start_places
set ::eco_setup_options {}
set ::eco_hold_options {}
if {[file exists tools/hooks/eco_repair.tcl]} { source tools/hooks/eco_repair.tcl }

# Repair one side until it meets its margin and no pin is over its slew limit
set margin [expr {$step eq "hold" ? $::env(ECO1_HOLD_MARGIN) : $::env(ECO1_SETUP_MARGIN)}]
set side [expr {$step eq "hold" ? "-min" : "-max"}]
if {$step eq "hold"} { partition_hold_margin }
set slack [worst_slack $side]
set slews [slew_violations]
set round 0
while {($slack < $margin || $slews > 0) && $round < $::env(ECO1_ROUNDS)} {
    incr round
    puts "ECO $step round $round at $corners: slack $slack ps, $slews pins over their slew limit; repairing"
    global_route -start_incremental
    if {$step eq "hold"} {
        unset_dont_use $::env(TOP_HOLD_CELLS)
        repair_timing -hold -hold_margin $margin {*}$::hold_repair_options {*}$::eco_hold_options
        set_dont_use $::env(TOP_HOLD_CELLS)
    } else {
        repair_timing -setup -setup_margin $margin -skip_buffer_removal {*}$::eco_setup_options
    }
    repair_design_both_modes
    legalize_added $start_places
    route_added ${stem}_round_$round
    if {$step eq "hold"} { partition_hold_margin }
    report_stage [file tail $stem]_round_$round
    set slack [worst_slack $side]
    set slews [slew_violations]
}
set result [expr {$slack < $margin || $slews > 0 ? "still missing" : "met"}]
puts "ECO $step at $corners: $result after $round rounds (slack $slack ps against $margin ps, $slews slew violations)"
report_checks -path_delay [string trimleft $side -] -group_path_count 5 -digits 1
write_db $::env(ECO_OUTPUT)
