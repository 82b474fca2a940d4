# Floorplan and scan check of the placed partition

source flow/load.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}
proc check {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { lappend failures $text }
}

# Targets of the specification
set target_utilization 54.0
set target_aspect 1.5
set target_top_layer M6
set target_chains 8

# Settings against the targets
check [expr {$::env(CORE_UTILIZATION) == $target_utilization}] "setting CORE_UTILIZATION is $::env(CORE_UTILIZATION)%, target $target_utilization%"
check [expr {$::env(CORE_ASPECT_RATIO) == $target_aspect}] "setting CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), target $target_aspect"
check [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer}] "setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $target_top_layer"
check [expr {$::env(SCAN_CHAINS) == $target_chains}] "setting SCAN_CHAINS is $::env(SCAN_CHAINS), target $target_chains"

# Outline: aspect ratio and an even number of rows
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows [expr {round($core_height / $row_height)}]
check [expr {abs($core_height / $core_width - $target_aspect) <= 0.01 * $target_aspect}] [format "core %.3f x %.3f um, height over width %.3f" $core_width $core_height [expr {$core_height / $core_width}]]
check [expr {$rows % 2 == 0 && abs($rows * $row_height - $core_height) < 0.001}] "core height is $rows rows"

# Starting utilization: synthesized cells and memories over the core
set record [open [file dirname $::env(CHECK_ODB)]/2_floorplan.areas]
array set areas [read $record]
close $record
set utilization [expr {100.0 * ($areas(cell_area) + $areas(macro_area)) / ($core_width * $core_height)}]
check [expr {abs($utilization - $target_utilization) <= 1.0}] [format "starting utilization %.1f%%, target %.0f%% within a point" $utilization $target_utilization]

# Memories: accumulators R0 along the south edge, the tap memory R0 in the north-east corner
set accumulators [instances_of $::env(ACCUMULATOR_MACRO)]
set lowest [tcl::mathfunc::min {*}[lmap inst $accumulators { [$inst getBBox] yMin }]]
foreach inst $accumulators {
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient]"
}
# The macro placer may lift them by less than one M4 pitch, so that their pins lie on tracks
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
check [expr {$lowest >= [$core yMin] && $lowest - [$core yMin] < $m4_pitch}] \
    [format "accumulators stand on the south edge of the core, %.3f um above it" [microns [expr {$lowest - [$core yMin]}]]]
foreach inst [instances_of $::env(TAP_MACRO)] {
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient]"
    check [expr {[$core xMax] - [$box xMax] < [dbu 0.06] && [$core yMax] - [$box yMax] < [dbu 0.28]}] "[$inst getName] sits in the north-east corner"
}

# Keep-outs: no cell in a memory's halo or in the pin channel west of an accumulator
set halo_x [dbu $::env(MACRO_HALO_X)]
set halo_y [dbu $::env(MACRO_HALO_Y)]
set channel [dbu $::env(MACRO_CHANNEL)]
set keepouts {}
foreach inst [concat $accumulators [instances_of $::env(TAP_MACRO)]] {
    set box [$inst getBBox]
    set west [expr {[lsearch $accumulators $inst] >= 0 ? max($halo_x, $channel) : $halo_x}]
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr intruders; break }
    }
}
check [expr {$intruders == 0}] "$intruders cells in the memories' keep-outs"

# Pins on their edges
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
set misplaced {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set span [dbu [expr {$::env(MIDDLE_PIN_SPAN) / 2.0 + 0.1}]]
foreach {patterns edge} [list $::env(WEST_PINS) west $::env(EAST_PINS) east $::env(MIDDLE_PINS) middle] {
    foreach name [ports_matching $patterns] {
        lassign [pin_box [$block findBTerm $name]] x0 y0 x1 y1 layer
        switch $edge {
            west { set ok [expr {$x0 == [$die xMin]}] }
            east { set ok [expr {$x1 == [$die xMax]}] }
            middle { set ok [expr {$x1 == [$die xMax] && abs(($y0 + $y1) / 2 - $middle) <= $span}] }
        }
        if {$x0 eq "" || !$ok} { lappend misplaced $name }
    }
}
check [expr {![llength $misplaced]}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 5]"

# Routing layers: signal pins and wires at most M6, supply pins on M6
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if {$layer eq ""} continue
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $target_top_layer} { lappend high [$bterm getName] }
    } elseif {$level > $top_level} {
        lappend high [$bterm getName]
    }
}
check [expr {![llength $high]}] "pins on the wrong layer: [lrange $high 0 5]"
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
check [expr {![llength $high]}] "supply wires above $target_top_layer: [llength $high]"

# Scan: every flop is a scan flop on scan_en, apart from asynchronous-reset flops
set plain 0
set scan 0
set off_enable 0
# Follow a net back through buffers and pairs of inverters to the port that drives it
proc driving_port {net} {
    set inverted 0
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(CK)?BUF|^HB} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set enable_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFH* $master] || [string match DFFL* $master]} { incr plain }
    if {[string match SDF* $master]} {
        incr scan
        set net [[$inst findITerm SE] getNet]
        if {![dict exists $enable_nets $net]} { dict set enable_nets $net [driving_port $net] }
        if {[dict get $enable_nets $net] ne $::env(SCAN_ENABLE_PORT)} { incr off_enable }
    }
}
check [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
check [expr {$off_enable == 0}] "$off_enable scan flops off $::env(SCAN_ENABLE_PORT)"

# Chains, once stitched: walk each from scan_out[k] back to scan_in[k] through the flops' SI pins
proc chain_source {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match SDF* $master]} { return [list flop [$driver getInst]] }
        if {![regexp {^(CK)?(BUF|INV)|^HB} $master]} { return {} }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}
set stitched 0
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set source [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    while {[lindex $source 0] eq "flop" && $length <= $scan} {
        incr length
        set source [chain_source [[[lindex $source 1] findITerm SI] getNet]]
    }
    if {$length == 0} continue
    incr stitched
    incr chained $length
    check [expr {$source eq [list port "scan_in\[$chain\]"]}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
if {$stitched == 0} {
    puts "note scan chains are not stitched yet, so they are not checked"
} else {
    check [expr {$stitched == $target_chains}] "$stitched scan chains, target $target_chains"
    check [expr {$chained == $scan}] "$chained of $scan scan flops in chains"
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures]"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
