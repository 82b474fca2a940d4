# Picture of the cells that the ECO added to the routed top

source flow/picture_blocks.tcl
read_top_layout

# Find the added cells: every cell that the start list does not name, fill aside
set start [dict create]
set channel [open $::env(ECO_START_PLACES)]
while {[gets $channel line] >= 0} { dict set start [lindex $line 0] 1 }
close $channel
set ::added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $start [$inst getName]]} continue
    lappend ::added [$inst getName]
}
if {[llength $::added] == 0} { error "no added cell in $::env(PICTURE_DEF)" }
puts "Highlighting [llength $::added] added cells"

# Show the cells alone, the added ones highlighted, over the spine
proc draw_added {path resolution area} {
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false
    foreach name $::added { gui::highlight_inst $name 1 }
    save_image -resolution $resolution -area $area $path
}
gui::show [list draw_added $::env(PICTURE_PNG) $::env(PICTURE_RESOLUTION) $::env(PICTURE_AREA)] false
