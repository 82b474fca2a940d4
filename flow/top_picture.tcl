# Picture of a top layout from its DEF

source flow/picture_blocks.tcl
read_top_layout

# Drop the supply straps and pins in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Save it with the memories outlined and every macro named over the wires
save_picture $::env(PICTURE_PNG) $::env(PICTURE_RESOLUTION) $::env(TOP_MEMORY)
