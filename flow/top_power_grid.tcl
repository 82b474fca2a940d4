# Top power grid: rails, straps, the M8 and M9 mesh, partition and memory connections

source flow/top_load.tcl
read_db $results/3_pins.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: M1 rails and M2 followpins, M5 and M6 straps in the spine, M7 to M9 over the whole die.
# The bumps feed the M9 straps, which are also the top's supply pins.
proc pair_spacing {pitch width} { expr {$pitch / 2.0 - $width} }
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(TOP_PDN_M5_WIDTH) -spacing $::env(TOP_PDN_M5_SPACING) \
    -pitch $::env(TOP_PDN_M5_PITCH) -offset $::env(TOP_PDN_OFFSET)
# Add one M5 pair at the east edge of the core. The straps from the west end about 10 um short of that
# edge, and the rails east of them would be fed from one end only.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set east_offset [expr {$core_width - $::env(TOP_PDN_M5_EAST_INSET) - 2 * $::env(TOP_PDN_M5_WIDTH) - $::env(TOP_PDN_M5_SPACING)}]
add_pdn_stripe -grid core -layer M5 -width $::env(TOP_PDN_M5_WIDTH) -spacing $::env(TOP_PDN_M5_SPACING) \
    -pitch $::env(TOP_PDN_M5_PITCH) -offset $east_offset -number_of_straps 2
# Add one M5 pair over the west end of the rows beside the partitions. The straps of the spine stop at the
# partitions' east edge, and the strip of boundary registers and clock buffers beside them was fed from its
# east end only. The pair is measured from the rows, not from the partitions: a pair in the partitions' halo
# has no rails under it and reached the rails of the channels alone.
set partition_east 0
foreach partition [instances_of $::env(TOP_PARTITION)] {
    set partition_east [expr {max($partition_east, [[$partition getBBox] xMax])}]
}
set rows_west ""
foreach row [[ord::get_db_block] getRows] {
    set row_west [[$row getBBox] xMin]
    if {$row_west >= $partition_east && ($rows_west eq "" || $row_west < $rows_west)} { set rows_west $row_west }
}
if {$rows_west eq ""} { error "no rows east of the partitions" }
set partition_offset [expr {($rows_west - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron]) \
    + $::env(TOP_PDN_M5_ROW_INSET)}]
add_pdn_stripe -grid core -layer M5 -width $::env(TOP_PDN_M5_WIDTH) -spacing $::env(TOP_PDN_M5_SPACING) \
    -pitch $::env(TOP_PDN_M5_PITCH) -offset $partition_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M6 -width $::env(TOP_PDN_M6_WIDTH) -spacing $::env(TOP_PDN_M6_SPACING) \
    -pitch $::env(TOP_PDN_M6_PITCH) -offset $::env(TOP_PDN_OFFSET)
foreach layer {M7 M8} {
    set width $::env(TOP_PDN_${layer}_WIDTH)
    set pitch $::env(TOP_PDN_${layer}_PITCH)
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [pair_spacing $pitch $width] \
        -pitch $pitch -offset $::env(TOP_PDN_OFFSET)
}

# Line the M9 straps up with the bump columns of flow/bumps.py, a quarter pitch to each side of a column,
# so that every pad covers two straps of its own rail, VDD as well as VSS
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set bump_pitch $::env(TOP_BUMP_PITCH)
set columns [expr {int(($die_width - $::env(TOP_BUMP_PAD)) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set width $::env(TOP_PDN_M9_WIDTH)
set pitch $::env(TOP_PDN_M9_PITCH)
set offset [expr {fmod(fmod($first_column + $pitch / 4 - $core_left, $pitch) + $pitch, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing [pair_spacing $pitch $width] -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts and the V8 cuts out, because the default arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(TOP_PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(TOP_PDN_M8_M9_CUT_PITCH)

# Partition grid: the M7 straps land on the partitions' M6 supply pins
define_pdn_grid -name partitions -macro -cells $::env(TOP_PARTITION) -voltage_domains Core
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(TOP_PDN_M6_M7_CUT_PITCH)

# Memory grid: M5 straps over each memory reach its M4 supply pins
define_pdn_grid -name memories -macro -cells $::env(TOP_MEMORY) -halo $::env(TOP_PDN_MACRO_HALO) \
    -voltage_domains Core
add_pdn_stripe -grid memories -layer M5 -width $::env(TOP_PDN_M5_WIDTH) -spacing $::env(TOP_PDN_M5_SPACING) \
    -pitch $::env(TOP_PDN_MACRO_M5_PITCH) -offset $::env(TOP_PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Stop on a supply pin left unconnected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_power_grid.odb
write_def $results/4_power_grid.def
