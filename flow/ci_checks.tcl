# Checks of a placed stage: constraints, memories, supplies

source flow/load.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Read the constraints between markers, so that any warning they raise can be found in the log
puts "CONSTRAINTS BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CONSTRAINTS END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint is constrained
set unconstrained [with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
set text [string trim $text]
if {$text ne ""} {
    puts $text
    lappend failures "unconstrained endpoints or other setup faults in [file tail $::env(CHECK_SDC)]"
}

# Memories are fixed, inside the core, on the grids, in R0 or MY, and apart
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is in [$inst getOrient], not R0 or MY" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    # The macro placer may lift a memory by less than one M4 pitch off a row, so that its pins lie on tracks
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height >= $m4_pitch} {
        lappend failures "$name is off the site and row grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "Checked [llength $macros] memories"

# Every supply pin is on its net, and the grid reaches every memory
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supplies
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
puts "Checked $supplies supply pins"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net grid: $message" }
}

# Report
foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures]} {
    puts "CHECKS FAILED: [llength $failures]"
    exit 1
}
puts "CHECKS PASSED"
