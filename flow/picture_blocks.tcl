# Macro outlines and names over the routing

# Read a top layout's DEF with the cells', the memory's and the partition's LEF
proc read_top_layout {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$::env(TOP_MEMORY).lef
    read_lef $::env(TOP_PART_LEF)
    read_def $::env(PICTURE_DEF)
}

# Highlights and labels exist only while the GUI runs, so the picture is saved from a GUI session of its own
proc save_picture {path resolution memories} {
    gui::show [list draw_picture $path $resolution $memories] false
}

# Highlight and outline the memories and name every macro, since the GUI's own names lie under the wires
proc draw_picture {path resolution memories} {
    gui::set_display_controls {Misc/Instances/Names} visible false
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
        }
    }
    set ::picture_names {}
    set highlighted 0
    foreach block [lsort -real -index 0 [lsort -real -index 1 $blocks]] {
        set inst [lindex $block 2]
        if {[[$inst getMaster] getName] in $memories} {
            gui::highlight_inst [$inst getName] 0
            gui::selection_add_inst [$inst getName]
            incr highlighted
        }
        name_block $inst $resolution
    }
    if {$highlighted == 0} {
        error "no instance of the memories $memories in the layout"
    }
    puts "Picture: $highlighted memories and [expr {[llength $blocks] - $highlighted}] other macros named"

    save_image -resolution $resolution $path
}

# Write the name one hierarchy level a line, right-aligned at the top of the macro, or at its bottom where
# the name would run into one written before. Each line is drawn eight times in black one pixel off and then
# in white, so that it reads over any wire. The font is as large as fits the macro's width, up to 14 and
# never below 7, taking a character as 0.85 of the font size in pixels.
proc name_block {inst resolution} {
    set lines [split [string map {\\ ""} [$inst getName]] .]
    set last [expr {[llength $lines] - 1}]
    for {set index 0} {$index < $last} {incr index} {
        lset lines $index "[lindex $lines $index]."
    }
    set longest 0
    foreach line $lines {
        set longest [expr {max($longest, [string length $line])}]
    }

    # Measure the name in microns
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    set bottom [expr {[$box yMin] / $dbu}]
    set top [expr {[$box yMax] / $dbu}]
    set size [expr {min(14, max(7, int(($right - $left) / $resolution / (0.85 * $longest))))}]
    set pitch [expr {1.5 * $size * $resolution}]
    set width [expr {(0.85 * $size * $longest + 2) * $resolution}]
    set height [expr {[llength $lines] * $pitch}]
    set inset [expr {2 * $resolution}]

    # Place it clear of the names already written
    set x [expr {$right - $inset}]
    foreach y_top [list [expr {$top - $inset}] [expr {$bottom + $inset + $height}]] {
        set area [list [expr {$x - $width}] [expr {$y_top - $height}] $x $y_top]
        if {![overlaps_any $area $::picture_names]} break
    }
    lappend ::picture_names $area

    set y [expr {$y_top - $pitch / 2}]
    foreach line $lines {
        foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
            add_label -position [list [expr {$x + $dx * $resolution}] [expr {$y + $dy * $resolution}]] \
                -anchor "right center" -color black -size $size $line
        }
        add_label -position [list $x $y] -anchor "right center" -color white -size $size $line
        set y [expr {$y - $pitch}]
    }
}

proc overlaps_any {area others} {
    lassign $area x0 y0 x1 y1
    foreach other $others {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}
