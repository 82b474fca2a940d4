# Top timing of a placed stage in one mode, slow corner

source flow/top_load.tcl
load_stage $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement
set report $::env(TIMING_REPORT)
file delete $report

# Summarize slack and the endpoints that miss
proc summary {} {
    puts "Timing of [file tail $::env(TIMING_ODB)] in mode $::env(TIMING_MODE), slow corner, ideal clocks"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts "failing setup endpoints $failing"
}
tee -file $report -append -quiet summary

# List the worst paths by start and end, for the RTL and the constraints
proc clock_name {clock} { expr {$clock eq "NULL" ? "-" : [get_name $clock]} }

proc path_line {path_end} {
    format "%8.1f  %-8s %-8s %s -> %s" [sta::time_sta_ui [$path_end slack]] \
        [clock_name [$path_end startpoint_clock]] [clock_name [$path_end endpoint_clock]] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]
}

proc worst_paths {} {
    puts "\nWorst setup paths, one for each endpoint: slack (ps), launch and capture clocks, start -> end"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
        puts [path_line $path_end]
    }
    puts ""
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 2 -digits 1
}
tee -file $report -append -quiet worst_paths
