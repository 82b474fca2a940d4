# Top scan flops: swap the top's own flops for their scan twins

source flow/top_load.tcl
read_db $results/4_power_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQNxN for the SDFHxN of the same threshold, keeping its name so that registers still pair.
# The reset synchronizers' flops (DFFASRHQN) have no scan twin and stay out of the chains.
# Until the chains are stitched, each scan input takes the flop's own output.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Count what stays a plain flop
set kept 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr kept }
}
puts "Kept $kept flops without scan"

global_connect
write_db $results/4_1_scan.odb
