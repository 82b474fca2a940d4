# Estimated parasitics of a placed level

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CHECK_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}

puts "reading $::env(ESTIMATE_DEF)"
read_def $::env(ESTIMATE_DEF)
source $platform/setRC.tcl

# Write the placement estimate as SPEF
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "wrote $::env(ESTIMATE_SPEF)"
