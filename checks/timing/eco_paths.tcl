# Worst paths of the rotation loop and of the lock detector's stage, at the top as sign-off times it

source checks/timing/top_session.tcl
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach lib $::env(PATHS_MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(PATHS_NETLIST)
link_design tracker_top
read_spef $::env(PATHS_SPEF)
read_top_constraints $::env(PATHS_SDC) {u_part0 u_part1 u_part2 u_part3}

# Report the worst setup path into each group of registers, or say that the group is empty
proc worst_into {label pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "PATHS $label: no register"
        return
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "PATHS %s: worst slack %.1f ps from %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -to $pins -digits 1
}
worst_into "rotation loop" {u_tracker.*/D u_broadcast.*/D}
worst_into "loop from the totals" {u_tracker.delta_*/D}
worst_into "lock detector" {u_lock.*/D}
