# Power grid: rails, straps and memory connections

source flow/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: M1 rails, M2 followpins, M5 and M6 straps; the M6 straps are the block's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
# Add one M5 pair at the east edge of the core, where the clock root and the east ports' buffers stand.
# The straps from the west end 9.9 um short of that edge, and rails fed from one end drop four times as much.
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set east_offset [expr {$core_width - $::env(PDN_M5_EAST_INSET) - 2 * $::env(PDN_M5_WIDTH) - $::env(PDN_M5_SPACING)}]
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $east_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
# Add one M6 pair over the lowest rows above the accumulator memories. The M6 strap next below lies over
# the memories, out of reach of the core's M5 straps, so those rows hung from the strap above alone and
# dropped 10 mV at the peak workload, against 4 mV elsewhere.
set memory_top 0
foreach inst [instances_of $::env(ACCUMULATOR_MACRO)] {
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
}
set pair_offset [expr {[microns [expr {$memory_top - [$core yMin]}]] + $::env(PDN_MEMORY_ROW_GAP)}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $pair_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grid: M5 straps over each memory reach its M4 supply pins
define_pdn_grid -name memories -macro -cells $::env(MEMORIES) -halo $::env(PDN_MACRO_HALO) \
    -voltage_domains Core
add_pdn_stripe -grid memories -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Stop on a supply pin left unconnected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_power_grid.odb
