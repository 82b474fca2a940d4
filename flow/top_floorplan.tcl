# Top floorplan: outline, partitions, memories, taps

source flow/top_load.tcl
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_sdc $::env(TOP_SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Read the partition outline from its abstract
set partition_master [$db findMaster $::env(TOP_PARTITION)]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partitions [lmap name $::env(TOP_PARTITIONS) { $block findInst $name }]
if {"NULL" in $partitions} { error "missing partition instance among $::env(TOP_PARTITIONS)" }
puts [format "Partition: %.3f x %.3f um, %d copies" $partition_width $partition_height [llength $partitions]]

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

# Find the grids: rows in pairs, so that R0 and MX copies keep the rail order, and M4 tracks,
# which the partitions' edge pins must meet
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(TOP_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_pair [expr {2 * [$site getHeight]}]
set m4_pitch [[$tech findLayer M4] getPitch]
set margin [dbu $::env(TOP_CORE_MARGIN)]
if {$margin % $row_pair || $margin % $m4_pitch} { error "core margin $::env(TOP_CORE_MARGIN) um is off the row or M4 grid" }

# Read the track offset from the partition's own M4 pins, which were placed on the same tracks
set pin_y {}
foreach mterm [$partition_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M4"} { lappend pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}] }
        }
    }
}
set track_offset [expr {[lindex $pin_y 0] % $m4_pitch}]
set height [$partition_master getHeight]

# Place each copy at the row pair nearest to the planned channel above the last one on which its pins meet the
# tracks: an R0 copy needs its origin on a track pitch, an MX copy the origin at twice the offset less its height
proc on_tracks {y orient} {
    global m4_pitch track_offset height
    set need [expr {$orient eq "MX" ? 2 * $track_offset - $height : 0}]
    expr {(($y - $need) % $m4_pitch + $m4_pitch) % $m4_pitch == 0}
}
set origins {}
set channels {}
set y $margin
foreach orient $::env(TOP_PARTITION_ORIENTS) {
    if {[llength $origins]} {
        set top [expr {[lindex $origins end] + $height}]
        set y [expr {$top + int(ceil(double([dbu $::env(TOP_CHANNEL)]) / $row_pair)) * $row_pair}]
        set best {}
        for {set step 0} {$step < 64} {incr step} {
            foreach candidate [list [expr {$y + $step * $row_pair}] [expr {$y - $step * $row_pair}]] {
                if {$best eq "" && $candidate > $top && [on_tracks $candidate $orient]} { set best $candidate }
            }
        }
        set y $best
        lappend channels [microns [expr {$y - $top}]]
    } elseif {![on_tracks $y $orient]} {
        error "the first partition's pins miss the tracks at the core margin"
    }
    lappend origins $y
}
foreach channel $channels {
    if {$channel > $::env(TOP_CHANNEL_MAX)} { error [format "channel of %.3f um is over %.3f um" $channel $::env(TOP_CHANNEL_MAX)] }
}
puts "Channels between partitions: [lmap channel $channels { format %.3f $channel }] um"

# Size the core: the column of partitions and the spine beside it
set core_height [microns [expr {[lindex $origins end] + $height - $margin}]]
set west_gap [expr {int(ceil([dbu $::env(TOP_WEST_GAP)] / double($site_width))) * $site_width}]
set core_width [expr {[microns $west_gap] + $partition_width + $::env(TOP_SPINE_WIDTH)}]
set core_width [microns [expr {int(ceil([dbu $core_width] / double($site_width))) * $site_width}]]
set margin [microns $margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core: %.3f x %.3f um; die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(TOP_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stack the partitions near the west edge of the core, south to north. The rows left west of them hold the
# gates between the partitions' west pins and the ports, which would else sit across the partitions.
set core [$block getCoreArea]
foreach inst $partitions orient $::env(TOP_PARTITION_ORIENTS) origin $origins {
    place_macro -macro_name [$inst getName] -location [list [microns [expr {[$core xMin] + $west_gap}]] [microns $origin]] \
        -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Placed %s at (%.3f, %.3f) %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Stack the history memories on the east edge of the core, just north of the middle, pins facing west
set spine_left [expr {[$core xMin] + $west_gap + [$partition_master getWidth]}]
set step [expr {$row_pair * $m4_pitch / [gcd $row_pair $m4_pitch]}]
set y [expr {([$core yMin] + [$core yMax]) / 2 + [dbu $::env(TOP_MACRO_CHANNEL)]}]
foreach inst [instances_of $::env(TOP_MEMORY)] {
    set master [$inst getMaster]
    set x [expr {[$core xMin] + ([$core xMax] - [$master getWidth] - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $step)) * $step}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    puts [format "Placed %s at (%.3f, %.3f) R0" [$inst getName] [microns $x] [microns $y]]
    # Keep the pin side of the memory clear for its wires
    set keepout [odb::dbBlockage_create $block [expr {$x - [dbu $::env(TOP_MACRO_CHANNEL)]}] $y $x [expr {$y + [$master getHeight]}]]
    $keepout setSoft
    set y [expr {$y + [$master getHeight] + [dbu $::env(TOP_MACRO_CHANNEL)]}]
}

# Keep the rows clear of the partitions and memories
cut_rows -halo_width_x $::env(TOP_MACRO_HALO_X) -halo_width_y $::env(TOP_MACRO_HALO_Y) \
    -row_min_width $::env(TOP_ROW_MIN_WIDTH)

# Well taps
tapcell -distance $::env(TOP_TAP_DISTANCE) \
    -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
    -halo_width_x $::env(TOP_MACRO_HALO_X) -halo_width_y $::env(TOP_MACRO_HALO_Y)

# Guide the gates between each partition's west pins and its ports into the rows west of it
foreach inst $partitions {
    regexp {([0-9]+)$} [$inst getName] -> index
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block [$inst getName]_west]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [$box yMin] [$box xMin] [$box yMax]
    set group [odb::dbGroup_create $region [$inst getName]_west]
    set guided 0
    foreach port [ports_matching [lmap prefix $::env(TOP_WEST_PREFIXES) { string cat $prefix $index _* }]] {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set gate [$iterm getInst]
            if {[[$gate getMaster] isBlock] || [$gate getGroup] ne "NULL"} continue
            $group addInst $gate
            incr guided
        }
    }
    puts "Guided $guided gates west of [$inst getName]"
}

# Find the registers that face a partition: those on its pins' nets, directly or through one gate, which
# goes with them. Nets of more than a few pins (the clock, scan_en, resets) are passed over.
set fanout_limit 8
proc small_net {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $::fanout_limit}
}
proc partition_registers {partition} {
    set found {}
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {![small_net $net]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $partition || [[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} { dict set found [$inst getName] $inst; continue }
            foreach pin [$inst getITerms] {
                set far [$pin getNet]
                if {$far eq $net || ![small_net $far]} continue
                foreach next [$far getITerms] {
                    set register [$next getInst]
                    if {![[$register getMaster] isSequential]} continue
                    dict set found [$register getName] $register
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

# Guide each partition's own registers into a strip of the spine beside it; those shared by several stay
# free. The placer keeps other cells out of a region, so the strips are narrow and leave the spine open.
set owners {}
foreach inst $partitions {
    foreach register [partition_registers $inst] { dict lappend owners $register $inst }
}
set strip_right [expr {$spine_left + [dbu $::env(TOP_GUIDE_WIDTH)]}]
foreach inst $partitions {
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block [$inst getName]_spine]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $spine_left [$box yMin] $strip_right [$box yMax]
    set group [odb::dbGroup_create $region [$inst getName]_spine]
    set guided 0
    dict for {register partition} $owners {
        if {$partition ne $inst || [$register getGroup] ne "NULL"} continue
        $group addInst $register
        incr guided
    }
    puts "Guided $guided registers and their gates beside [$inst getName]"

    # Add the per-partition registers named in the settings, index p of each array going with u_part<p>
    regexp {([0-9]+)$} [$inst getName] -> index
    set named 0
    foreach candidate [$block getInsts] {
        if {[$candidate getGroup] ne "NULL"} continue
        foreach prefix $::env(TOP_PARTITION_REGISTERS) {
            if {[string first "$prefix\[$index\]" [string map {\\ ""} [$candidate getName]]] == 0} {
                $group addInst $candidate
                incr named
                break
            }
        }
    }
    puts "Guided $named named registers beside [$inst getName]"
}

write_db $results/2_floorplan.odb
