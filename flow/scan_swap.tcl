# Scan flops: swap every plain flop for its scan twin

source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_power_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Swap DFFHQNxN for SDFHxN of the same threshold, keeping the name so that registers still pair.
# The reset synchronizers' flops (DFFASRHQN) have no scan twin and stay out of the chains.
# Until the chains are stitched, each scan input takes the flop's own output.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Connect the new cells' supplies
global_connect

write_db $::env(RESULTS_DIR)/4_scan.odb
