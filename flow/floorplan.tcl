# Floorplan: outline, memories, pins, taps

source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Measure the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Netlist: %.1f um2 of cells, %.1f um2 of memories" $cell_area $macro_area]

# Size the core from the starting utilization and the aspect ratio
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# Keep an even number of rows, so that a mirrored copy has the same rail order
set rows [expr {2 * int(ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_height / 2))}]

# Keep the outline frozen at RTL freeze, since the top's floorplan and the outline limit are built on it
if {$::env(CORE_FROZEN) ne ""} {
    lassign $::env(CORE_FROZEN) core_width rows
}
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core: %.3f x %.3f um, %d rows; die %.3f x %.3f um" $core_width $core_height $rows $die_width $die_height]

# Record the synthesized areas for the floorplan check
set record [open $::env(RESULTS_DIR)/2_floorplan.areas w]
puts $record "cell_area $cell_area macro_area $macro_area"
close $record

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the accumulator memories in rows along the south edge, pins facing west over their channel
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set x [expr {$core_left + $channel}]
set y $core_bottom
foreach inst [instances_of $::env(ACCUMULATOR_MACRO)] {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    # Open another row when this one is full
    if {$x + $width > $core_right} {
        set x [expr {$core_left + $channel}]
        set y [expr {$y + $height + $::env(MACRO_ROW_GAP)}]
    }
    set x_snapped [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
    set y_snapped [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
    # Let the macro placer nudge the memory so that its M4 pins lie on tracks, or the router finds no way in
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y_snapped] -orientation R0
    $inst setPlacementStatus FIRM
    lassign [lmap value [$inst getLocation] { microns $value }] x_snapped y_snapped
    puts [format "Placed %s at (%.3f, %.3f) R0" [$inst getName] $x_snapped $y_snapped]
    set x [expr {$x_snapped + $width + $channel}]
    set accumulator_top [expr {$y_snapped + $height}]
}

# Place the master tap memory in the north-east corner, pins facing west toward the updater
foreach inst [instances_of $::env(TAP_MACRO)] {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at (%.3f, %.3f) R0" [$inst getName] $x $y]
    set tap_bottom $y
    # Keep the pin side of the memory clear for its wires
    set keepout [odb::dbBlockage_create $block [dbu [expr {$x - $channel}]] [dbu $y] [dbu $x] [dbu [expr {$y + $height}]]]
    $keepout setSoft
}

# Keep the channels between the accumulator memories free of cells
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width $::env(ROW_MIN_WIDTH)

# Pins: data enters on the west edge and leaves on the east; clock, reset and scan sit mid-east
set pin_gap 2.0
set west_low [expr {$accumulator_top + $pin_gap}]
set west_high [expr {$die_height - $pin_gap}]
set east_low $pin_gap
set east_high [expr {$tap_bottom - $pin_gap}]
set middle [expr {$die_height / 2}]
set middle_low [expr {$middle - $::env(MIDDLE_PIN_SPAN) / 2}]
set middle_high [expr {$middle + $::env(MIDDLE_PIN_SPAN) / 2}]
set_io_pin_constraint -pin_names [ports_matching $::env(WEST_PINS)] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [ports_matching $::env(EAST_PINS)] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [ports_matching $::env(MIDDLE_PINS)] -region right:$middle_low-$middle_high
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

# Well taps, also in the short rows beside the memories
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
