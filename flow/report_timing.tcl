# Timing of a placed stage in one mode, at the slow corner

source flow/load.tcl
load_stage $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement
set report $::env(TIMING_REPORT)
file delete $report

# Summarize
proc summary {} {
    puts "Timing of [file tail $::env(TIMING_ODB)] in mode $::env(TIMING_MODE), slow corner, ideal clocks"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}
tee -file $report -append -quiet summary

# List the worst paths with their logic depth, for the RTL; a path's pins run from its end back to the clock
proc path_summary {path_end} {
    set data {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} break
        lappend data $pin
    }
    set cells {}
    foreach pin $data {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_full_name $inst] ni $cells} { lappend cells [get_full_name $inst] }
    }
    set start [get_full_name [lindex $data end]]
    set end [get_full_name [lindex $data 0]]
    set depth [expr {max(0, [llength $cells] - 2)}]
    format "%8.1f %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end
}

proc worst_paths {} {
    puts "\nWorst setup paths: slack (ps), cells between the registers, start -> end"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts [path_summary $path_end]
    }
    puts ""
    report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 2 -digits 1
}
tee -file $report -append -quiet worst_paths
