# Picture of a top layout from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(TOP_MEMORY).lef
read_lef $::env(TOP_PART_LEF)
read_def $::env(PICTURE_DEF)

# Drop the supply straps and pins in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Save it with the memories outlined and every macro named over the wires
source flow/picture_blocks.tcl
save_picture $::env(PICTURE_PNG) $::env(PICTURE_RESOLUTION) $::env(TOP_MEMORY)
