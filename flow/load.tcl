# Libraries and views of one corner, the slow one unless CORNER names another (TT, FF)

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(NUM_CORES)

# Several corners at once when CORNERS lists them (SS FF from the clock tree on)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
proc read_corner_liberty {file} {
    if {[llength $::corners] == 1} {
        read_liberty $file
        return
    }
    foreach name $::corners {
        read_liberty -corner $name [string map [list _SS_ _${name}_] $file]
    }
}

# Read the technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MEMORIES) {
    read_lef $platform/lef/$macro.lef
}
set extract_lefs [lmap macro $::env(MEMORIES) { string cat $platform/lef/$macro.lef }]
set lib_corner [expr {[llength $corners] > 1 ? "SS" : $corner}]
foreach vt {RVT LVT SLVT} {
    read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${lib_corner}_nldm_211120.lib.gz
    }
}
# The memories have a typical view only, which serves every corner
foreach macro $::env(MEMORIES) {
    read_corner_liberty $platform/lib/NLDM/$macro.lib
}

# Load the shared queries
source flow/query.tcl

# Read a saved stage with the constraints of one mode
proc load_stage {odb sdc} {
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Options of the hold repair and the tree builder that the tool settings may add
set ::hold_repair_options {}
set ::clock_tree_options {}
if {[file exists tools/hooks/part_repair.tcl]} { source tools/hooks/part_repair.tcl }

# Summary of a stage in reports/STAGE.rpt: slack at each corner, the clocks, area
proc stage_summary {stage} {
    puts "$stage, corners $::corners"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach name $::corners {
        set option [expr {[llength $::corners] > 1 ? [list -corner $name] : {}}]
        puts "\nCorner $name"
        report_check_types {*}$option -max_delay -min_delay -clock_gating_setup -clock_gating_hold -digits 1
        report_clock_latency {*}$option -digits 1
    }
    puts "\nClocks"
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    puts "\nLimits"
    report_check_types -max_slew -max_capacitance -max_fanout -digits 1
    report_design_area
}
proc write_stage_summary {stage} {
    set report $::env(RESULTS_DIR)/reports/$stage.rpt
    file delete $report
    tee -file $report -quiet [list stage_summary $stage]
    puts "Wrote $report"
}
