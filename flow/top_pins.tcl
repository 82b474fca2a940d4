# Top pins: partition ports west, bus, clocks and scan east

source flow/top_load.tcl
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set middle [expr {$die_top / 2}]

# Place each observation and tap pin opposite its partition's pin, on the same track
set layer $::env(TOP_PIN_LAYER_HORIZONTAL)
set placed 0
foreach prefix $::env(TOP_WEST_PREFIXES) {
    foreach port [ports_matching [list ${prefix}*]] {
        if {![regexp "^${prefix}(\[0-9\]+)_(.*)\$" $port -> index rest]} continue
        set partition [$block findInst u_part$index]
        set iterm [$partition findITerm ${prefix}_$rest]
        if {$iterm eq "NULL"} { error "u_part$index has no pin ${prefix}_$rest for $port" }
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name $port -layer $layer -location [list 0.5 $y] -force_to_die_boundary
        incr placed
    }
}
puts "Placed $placed west pins opposite the partitions' pins"

# Give each partition's scan chains the east edge beside it
foreach partition [instances_of $::env(TOP_PARTITION)] {
    regexp {([0-9]+)$} [$partition getName] -> index
    set box [$partition getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    set bits {}
    for {set bit [expr {8 * $index}]} {$bit < 8 * $index + 8} {incr bit} {
        lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -pin_names $bits -region right:[expr {$low + 2}]-[expr {$high - 2}]
}

# Put clocks, resets, the top's own chains and scan_en at the middle of the east edge
set span $::env(TOP_MIDDLE_PIN_SPAN)
set middle_pins $::env(TOP_MIDDLE_PINS)
for {set bit 32} {$bit < 40} {incr bit} { lappend middle_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set_io_pin_constraint -pin_names $middle_pins -region right:[expr {$middle - $span / 2}]-[expr {$middle + $span / 2}]

# Put the AHB slave's pins just south of them, clear of the memories
set bus_pins [ports_matching $::env(TOP_BUS_PINS)]
set_io_pin_constraint -pin_names $bus_pins -region right:[expr {$middle - $span / 2 - 40}]-[expr {$middle - $span / 2 - 1}]

place_pins -hor_layers $::env(TOP_PIN_LAYER_HORIZONTAL) -ver_layers $::env(TOP_PIN_LAYER_VERTICAL)

# Stop on a port left without a pin
set missing 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { puts "No pin for [$bterm getName]"; incr missing }
}
if {$missing} { error "$missing ports have no pin" }

write_db $results/3_pins.odb
