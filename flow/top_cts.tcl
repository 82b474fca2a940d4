# Top clock trees for clk_core and hclk

source flow/top_load.tcl
load_stage $results/6_detail_place.odb $::env(TOP_SDC_FUNC)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE_CELLS)
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is well below the platform's estimate for clocks
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)

# Take the memories off the clock before the tree is built. The builder would put them on a macro tree
# of their own with the partitions, and clock them far from their flops.
set memory_clocks {}
foreach inst [instances_of $::env(TOP_MEMORY)] {
    set iterm [$inst findITerm clk]
    dict set memory_clocks [$inst getName] [clock_port $iterm]
    $iterm disconnect
}

# Build the trees. The partitions' clock pins are balanced by the insertion delay of their Liberty view,
# so they are clocked that much before the top's registers.
clock_tree_synthesis -root_buf $::env(TOP_CTS_BUFFER) -buf_list $::env(TOP_CTS_BUFFER) \
    -max_skew $::env(TOP_CTS_MAX_SKEW)

# Hang each memory on the leaf net of the nearest flop that its clock reaches without a gate, one memory to a
# leaf. A memory's clock pin loads 25 fF; with both history memories on one leaf of four flops, the leaf
# buffer's output slewed 86 ps at the slow corner against the clock slew limit of 60 ps.
set memory_leaves {}
dict for {name clock} $memory_clocks {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        set pin [$flop findITerm CLK]
        if {[clock_port $pin 0] ne $clock} continue
        set net [$pin getNet]
        if {[$net getName] in $memory_leaves} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "no leaf net of $clock near $name" }
    $iterm connect [lindex $best 1]
    lappend memory_leaves [[lindex $best 1] getName]
    puts [format "Clocked %s from %s, %.1f um away" $name [[lindex $best 1] getName] [microns [lindex $best 0]]]
}

# Restitch the top's chains in clock leaf order, as in the partition
source flow/scan_order.tcl
set top_chains {}
foreach {clock range} [string map {: " "} $::env(TOP_SCAN_CHAINS)] {
    lassign [split $range -] first last
    for {set chain $first} {$chain <= $last} {incr chain} { lappend top_chains $chain }
}
order_chains_by_leaf $block $top_chains $::env(TOP_SCAN_FIRST_STAGE)
detailed_placement

# Read the constraints again, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
update_parasitics $::env(TOP_SDC_FUNC) estimate_parasitics -placement

# Mend slew and load, then setup. Hold is left to the global route: on placement estimates the registers'
# clock arrival came out 80 ps early against the partitions' pins, and the hold buffers added here then cost
# up to 300 ps of setup on the tap outputs once routed.
repair_design_both_modes
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
guide_west_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report skew and insertion for each clock, and the arrival at each partition's clock pin
set report $::env(TOP_CLOCK_REPORT)
file delete $report
proc clock_summary {} {
    foreach clock {clk_core hclk} {
        foreach corner $::corners {
            puts [format "CLOCK %s %s mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        }
        foreach corner $::corners {
            puts "CLOCK $clock $corner skew and latency"
            report_clock_skew -clock $clock -scenes $corner -digits 1
            report_clock_latency -clock $clock -scenes $corner -digits 1
        }
    }
    foreach partition [instances_of $::env(TOP_PARTITION)] {
        foreach corner $::corners {
            puts "CLOCK [$partition getName]/clk_core $corner"
            report_arrival -scene $corner -digits 1 [get_pins [$partition getName]/clk_core]
        }
    }
    foreach name [dict keys $::memory_clocks] {
        foreach corner $::corners {
            puts "CLOCK $name/clk $corner"
            report_arrival -scene $corner -digits 1 [get_pins $name/clk]
        }
    }
}
tee -file $report -quiet clock_summary
report_stage 7_cts

write_db $results/7_cts.odb
