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
