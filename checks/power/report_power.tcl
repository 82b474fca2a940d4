# Standard-cell power of one level over one window

set platform $::env(PLATFORM_DIR)
sta::set_thread_count $::env(CHECK_THREADS)

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_211120.lib.gz
    }
}
foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
}

puts "reading $::env(POWER_NETLIST)"
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_MODULE)
puts "reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

puts "reading $::env(POWER_ACTIVITY) at $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6
