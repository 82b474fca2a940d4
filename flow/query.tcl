# Database queries shared by both levels

# Find the instances of one master, in the order of their names (lane 10 after lane 9)
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
        }
    }
    return $found
}

# Remove the cells that drove a net that nothing reads any more, back to the first net that is still read
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        puts "Removed [$driver getName] ([[$driver getMaster] getName]), which drove only [$net getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} return
        set net [lindex $inputs 0]
    }
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Extract the database as it stands the way sign-off does (flow/extract.tcl) and return the SPEF. The router's
# own extraction gives about 15% more capacitance, so stages that time on it disagreed with sign-off.
proc signoff_parasitics {stem} {
    write_def $stem.def
    set log $stem.extract.log
    if {[catch {exec env EXTRACT_LEFS=$::extract_lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
            openroad -threads $::env(NUM_CORES) -no_init -exit flow/extract.tcl >& $log}]} {
        error "extraction of $stem.def failed, see $log"
    }
    return $stem.spef
}

# Read one SPEF at every loaded corner, since the kit's rules hold one process corner
proc read_parasitics {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}
