# Clock tree, timing and hold repair

source flow/load.tcl
load_stage $::env(RESULTS_DIR)/7_detail_place.odb $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Move the root clock gate beside the clock pin
set gate [$block findInst $::env(ROOT_CLOCK_GATE)]
set pin_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set core [$block getCoreArea]
set gate_x [expr {[microns [$core xMax]] - [microns [[$gate getMaster] getWidth]] - $::env(ROOT_CLOCK_GATE_GAP)}]
set gate_y [expr {[microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
place_inst -name [$gate getName] -location [list $gate_x $gate_y]
detailed_placement
# Fix it there, or the tree builder takes it to the middle of its registers
$gate setPlacementStatus FIRM
puts [format "Root clock gate %s at (%.3f, %.3f)" [$gate getName] {*}[lmap value [$gate getLocation] { microns $value }]]

# Take the memories' clock pins off their nets for the tree, so that the tree builder does not clock
# the memories on a branch of their own, early against the registers. Note the register nearest to
# each pin, whose branch the memory will join.
set memory_clocks {}
foreach macro $::env(MEMORIES) {
    foreach inst [instances_of $macro] {
        foreach iterm [$inst getITerms] {
            if {![string match *clk [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set nearest ""
            set best 1e30
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master isBlock] || ![string match SDF* [$master getName]]} continue
                lassign [$other getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best} { set best $distance; set nearest $other }
            }
            if {$nearest eq ""} { error "no register beside [$inst getName]/[[$iterm getMTerm] getName]" }
            lappend memory_clocks [list $iterm $nearest $pin_x $pin_y]
            $iterm disconnect
        }
    }
}
puts "Memory clock pins taken off the tree: [llength $memory_clocks]"

# Ask for an early clock at the registers that capture the input ports. The input ports have no minimum delay
# beyond 0 at the mean clock arrival, and clocked at the mean these registers needed 2,370 hold buffers on
# their port paths. The port skew limit keeps them within 44.4 ps of the mean (flow/README.rst). Ask less of
# the window registers, which copy the observation holding register: clocked at the mean they took 600 hold
# buffers behind it, and asked for 65 ps they made the tree builder clock the rest of the partition 50 ps
# later. Each latency is an offset from the tree's own at the slow corner, which the tool settings have the
# tree builder turn into skew.
# Leave out the registers that drive output ports, whose minimum output delay is 0 at the mean arrival too.
set output_registers [lmap inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -levels 2] { get_full_name $inst }]
set early_registers {}
foreach pin [get_fanout -from [get_ports $::env(EARLY_CLOCK_PORTS)] -endpoints_only -levels $::env(EARLY_CLOCK_LEVELS)] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [string match ICG* [get_property $inst ref_name]]} continue
    if {[get_full_name $inst] in $output_registers} continue
    if {[get_pins -quiet [get_full_name $inst]/CLK] ne ""} { dict set early_registers [get_full_name $inst] 1 }
}
foreach inst [get_cells $::env(EARLY_CLOCK_REGISTERS)] {
    dict set early_registers [get_full_name $inst] 1
}
set window_registers [lmap inst [get_cells $::env(WINDOW_CLOCK_REGISTERS)] { get_full_name $inst }]
set early_pins [lmap name [dict keys $early_registers] { if {$name in $window_registers} continue; get_pins $name/CLK }]
set window_pins [lmap name $window_registers { get_pins $name/CLK }]
set_clock_latency $::env(EARLY_CLOCK_OFFSET) $early_pins
set_clock_latency $::env(WINDOW_CLOCK_OFFSET) $window_pins
puts "Registers that drive output ports, left at the tree's latency: [llength $output_registers]"
puts "Early clock asked for [llength $early_pins] capture registers at $::env(EARLY_CLOCK_OFFSET) ps\
    and [llength $window_pins] window registers at $::env(WINDOW_CLOCK_OFFSET) ps"

# Build the tree on M5 with large buffers, gates not copied, skew bounded
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones {*}$::clock_tree_options

# Centre of the core's M5 supply strap nearest to x. Each memory clock buffer draws about 50 uA at the
# peak, and one halfway between two straps dropped 8.5 mV on the thin rails of the row it stands in.
set strap_centers {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        # Skip the memories' own straps, which are no taller than a memory
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [dbu 60.0]} continue
        lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
proc nearest_strap_x {x} {
    set best ""
    foreach center $::strap_centers {
        if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
    }
    if {$best eq ""} { error "no M5 supply strap in the core" }
    return $best
}

# Give each memory a leaf buffer of its own beside its clock pins, a twin of the buffer that drives the
# nearest register. A memory clock pin loads 25 fF, fifty register clock pins' worth, and hung straight on
# a register leaf it slowed that leaf's edges past the clock slew limit.
set memory_leaves {}
foreach entry $memory_clocks {
    lassign $entry iterm register pin_x pin_y
    set memory [[$iterm getInst] getName]
    if {![dict exists $memory_leaves $memory]} {
        set leaf_net [$register getNet]
        set driver [[$leaf_net getFirstOutput] getInst]
        set index [dict size $memory_leaves]
        set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
        set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
        set net [odb::dbNet_create $block memory_clock_$index]
        $net setSigType CLOCK
        # A twin of a tree buffer shares its input; under a clock gate the new buffer hangs on the leaf
        if {[$driver findITerm A] ne "NULL"} {
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        } else {
            [$buffer findITerm A] connect $leaf_net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {[nearest_strap_x $pin_x] - [$buffer_master getWidth] / 2}] $pin_y
        $buffer setPlacementStatus PLACED
        dict set memory_leaves $memory $net
        puts "$memory clocked by [$buffer getName] beside [$driver getName]"
    }
    $iterm connect [dict get $memory_leaves $memory]
}
detailed_placement

# Restitch the chains in clock leaf order. Stitched by location before the tree, half the links joined
# flops on different leaves, and their skew took 1,441 of the partition's 4,610 hold buffers.
source flow/scan_order.tcl
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} { lappend chains $chain }
order_chains_by_leaf $block $chains
detailed_placement

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_summary 8_clock_tree.tree

# Repair slew and load (scan_en gets its buffer tree here too), then setup. Hold waits for the global
# routes: on placement estimates it took 2,969 buffers here and left most of their endpoints 20 to 40 ps
# over the ECO's margin once the partition was routed and extracted.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_summary 8_clock_tree

puts [format "Root clock gate %s at (%.3f, %.3f) after the tree" [$gate getName] {*}[lmap value [$gate getLocation] { microns $value }]]

write_db $::env(RESULTS_DIR)/8_clock_tree.odb
write_verilog $::env(RESULTS_DIR)/8_clock_tree.v
