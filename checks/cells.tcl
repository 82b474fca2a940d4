# Cell libraries of the checks

# Read the standard cells of all three threshold voltages at one corner (SS, TT, FF)
proc read_cell_libraries {platform corner} {
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach family {SIMPLE AO OA} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
}

# Read the memories' typical views, which serve every corner
proc read_memory_libraries {platform} {
    foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
