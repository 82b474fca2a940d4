# Rotation lock ECO: new cells on the routed top

source flow/eco_lock_load.tcl
load_stage $::env(ECO_START) $::env(TOP_SDC_FUNC) 1
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

# Note where every placed cell stands, and take the fill out, which the finish puts back
set start_places [dict create]
set start [open $stem.start.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    lassign [$inst getLocation] x y
    puts $start [list [$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName]]
    dict set start_places [$inst getName] [list $x $y [$inst getOrient] [[$inst getMaster] getName]]
}
close $start
remove_fillers
global_route -start_incremental

# Read the change list: each new cell with its routed, new and clock connections
set new_cells {}
set new_registers {}
set clock_sources [dict create]
set changed_nets [dict create]
set terms [dict create]

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc eco_cell {name master pins} {
    global db block new_cells new_registers clock_sources changed_nets
    set name [database_name $name]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
        lappend new_registers $name
    } elseif {[regexp {^(S?DFF|SDF)} $master]} {
        error "no scan twin for the new register $name ($master)"
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { error "no master $master for $name" }
    if {[$block findInst $name] ne "NULL"} { error "the routed design already holds $name" }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin kind target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        switch $kind {
            routed {
                set net [$block findNet $target]
                if {$net eq "NULL"} { set net [$block findNet [database_name $target]] }
                if {$net eq "NULL"} { error "no routed net $target for $name/$pin" }
                dict set changed_nets $target 1
            }
            new { set net [eco_net $target] }
            clock { dict set clock_sources $name $target; continue }
            default { error "unknown connection $kind of $name/$pin" }
        }
        $iterm connect $net
    }
    lappend new_cells $inst
}

proc eco_term {name net} {
    dict set ::terms $name $net
}

source $::env(ECO_CHANGES)
puts "ECO read [llength $new_cells] cells, [llength $new_registers] of them registers"

# Put a gate in front of an old pin, with the old net on its first input and the term nets on the others
proc join_gate {pin master name inputs} {
    global db block new_cells changed_nets
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin to join" }
    set old [$iterm getNet]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [eco_net ${name}_out]
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm Y] connect $output
    foreach {input net} $inputs {
        if {$net eq "old"} { set net $old } else { set net [$block findNet $net] }
        [$inst findITerm $input] connect $net
    }
    dict set changed_nets [$old getName] 1
    lappend new_cells $inst
    return $inst
}

# Input pin of the buffer that drives an output port
proc port_buffer_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/A" }
    }
    error "no buffer drives $port"
}

# Join the new decodes to the old logic
# The lock registers' read data joins the old read data ahead of each output buffer, and the ID's revision
# byte moves from 0x01 to 0x02 (bit 8 cleared and bit 9 set while the ID is read). A LOCK_CTRL write
# marks the bundle dirty, and a round that closes during an update starts none.
set id_read [dict get $terms u_ahb.id_read]
for {set bit 0} {$bit < 20} {incr bit} {
    set pin [port_buffer_input ahb_hrdata\[$bit\]]
    set lock_data [dict get $terms u_ahb.lock_read_data\[$bit\]]
    if {$bit == 8} {
        set inverter [eco_net eco1_id_read_n]
        set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco1_join_id_inverter]
        [$inst findITerm A] connect [$block findNet $id_read]
        [$inst findITerm Y] connect $inverter
        lappend new_cells $inst
        join_gate $pin AO21x1_ASAP7_75t_R eco1_join_rdata_$bit [list A1 old A2 eco1_id_read_n B $lock_data]
    } elseif {$bit == 9} {
        join_gate $pin OR3x1_ASAP7_75t_R eco1_join_rdata_$bit [list A old B $id_read C $lock_data]
    } else {
        join_gate $pin OR2x2_ASAP7_75t_R eco1_join_rdata_$bit [list A old B $lock_data]
    }
}
join_gate [[$block findInst {u_ahb.cfg_dirty$_DFF_P_}] getName]/D OR2x2_ASAP7_75t_R eco1_join_cfg_dirty \
    [list A old B [dict get $terms u_ahb.lock_ctrl_write]]
join_gate [[$block findInst {u_tracker.stage_valid[2]$_SDFF_PP0_}] getName]/D AND2x2_ASAP7_75t_R eco1_join_stage_valid \
    [list A old B [dict get $terms u_tracker.update_idle]]

# Name the clock gate or port behind a register's clock pin
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return "gate [$driver getName]" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Group the old registers by clock
set old_registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] } continue
    dict lappend old_registers [clock_source $inst] $inst
}

# Place each new cell where its connections pull it
# An old net pulls from its driver. New cells that only meet new nets take the mean of their neighbours,
# found by a few rounds of averaging.
proc anchor {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $::is_new [[$iterm getInst] getName]]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set anchors [dict create]
set neighbours [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set point [anchor $net]
        if {$point ne ""} {
            dict lappend anchors $name $point
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne $name && [dict exists $is_new $other_name]} { dict lappend neighbours $name $other_name }
        }
    }
}
if {$count == 0} { error "no new cell meets an old net" }

set places [dict create]
foreach inst $new_cells { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
proc spread {places anchors neighbours} {
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        dict for {name place} $places {
            set points [concat [dict get $anchors $name] [lmap other [dict get $neighbours $name] { dict get $places $other }]]
            if {[llength $points] == 0} { dict set next $name $place; continue }
            set x 0
            set y 0
            foreach point $points { lassign $point px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set places $next
    }
    return $places
}

# Nearest old register of a clock source to a point
proc nearest_register {source point} {
    lassign $point x y
    set nearest ""
    set best 0
    foreach other [dict get $::old_registers $source] {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $other; set best $distance }
    }
    return [list $nearest $best]
}

# Spread by the logic alone, then pull each register to the nearest old register of its clock and gate,
# whose leaf net it will join, and spread again
set places [spread $places $anchors $neighbours]
foreach name $new_registers {
    set source [dict get $clock_sources $name]
    if {![dict exists $old_registers $source]} { error "no old register is clocked by $source, for $name" }
    set nearest [lindex [nearest_register $source [dict get $places $name]] 0]
    foreach copy {1 2 3 4} { dict lappend anchors $name [$nearest getLocation] }
}
set places [spread $places $anchors $neighbours]
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, every old cell locked in its place
legalize_added $start_places
set distance 0.0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lassign [dict get $places [$inst getName]] px py
    set distance [expr {max($distance, abs($x - $px) + abs($y - $py))}]
}
puts [format "ECO placed %d cells, at most %.1f um from their targets; no start cell moved" [llength $new_cells] \
    [microns $distance]]

# Join each new register to the leaf clock net of the nearest old register of its clock and gate, and put it
# in that register's scan chain just ahead of it, on its scan enable net
foreach name $new_registers {
    set inst [$block findInst $name]
    set source [dict get $clock_sources $name]
    if {![dict exists $old_registers $source]} { error "no old register is clocked by $source, for $name" }
    lassign [nearest_register $source [$inst getLocation]] nearest best
    set clock [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [eco_net eco1_${name}_scan]
        [$inst findITerm QN] connect $output
    }
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $output
    foreach net [list $clock $scan_in [[$nearest findITerm SE] getNet]] { dict set changed_nets [$net getName] 1 }
    puts [format "ECO clock %s: %s, leaf %s, ahead of %s in its chain, %.1f um away" $name $source \
        [$clock getName] [$nearest getName] [microns $best]]
}
global_connect
write_db $stem.placed.odb

# Route the new nets and the old nets whose pins changed
set rerouted 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] 1 }
    }
}
dict for {name _} $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "ECO nets to route: $rerouted"
route_added $stem
write_db $::env(ECO_OUTPUT)
report_stage [file tail $stem]
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1
