# Scan chains: stitch the scan flops by location after global placement

source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops for $chains chains" }

# Cut the core into as many columns as chains, each with an equal share of flops, and run each
# column up and down in strips, so that neighbours in a chain are neighbours on the die
set strip [dbu 10.0]
set by_x [lsort -integer -index 1 $flops]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $by_x $first $last]
    set ordered {}
    foreach flop $column {
        lassign $flop inst x y
        set band [expr {$y / $strip}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $inst $band $key]
    }
    lappend chain_flops [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $flop 0 }]
}

# Drive a scan output from the last flop through a buffer, since its QN already carries the flop's own net.
# The port gets a net of its own: the constant that held it low may be shared with inner pins. The port's
# old net keeps the port's name, so its buffer must go, or the netlist shows two drivers on the port.
proc drive_port {block port net chain} {
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    $bterm disconnect
    remove_dead_drivers $old_net
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    return $buffer
}

# Stitch each chain from scan_in[k] to scan_out[k]; the chains invert, since the flops give QN
set chain 0
foreach members $chain_flops {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set buffer [drive_port $block "scan_out\[$chain\]" $previous $chain]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    # Keep the buffer through setup repair, which may remove it, since the tree's restitch hangs the new last flop on it
    $buffer setDoNotTouch 1
    puts "Chain $chain: [llength $members] flops"
    incr chain
}

global_connect
write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
