# Shared steps of the sessions that time the top with its partitions

# Read a mode's constraints as the top's flow reads them. The port budgets count from the register nearest the
# mean clock arrival, which the top's flow takes among the top's own registers, the partition being a macro
# there. The buffer before each partition's clock pin is cut while the constraints are read, so that neither a
# view's clock pin nor, flat, the partitions' registers count, unless every register is asked for.
proc read_top_constraints {sdc partitions {budgets top}} {
    set ::clock_tree_built 1
    set cut {}
    if {$budgets eq "top"} {
        foreach partition $partitions {
            set net [get_nets -of_objects [get_pins $partition/clk_core]]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set others [lsearch -all -inline -not [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                get_full_name $pin }] $partition/clk_core]
            if {[llength $drivers] != 1 || [llength $others]} {
                error "the clock net of $partition has [llength $drivers] drivers and loads [join $others]"
            }
            lappend cut [get_cells -of_objects $drivers]
        }
        set_disable_timing $cut
    }
    puts "reading $sdc"
    read_sdc $sdc
    if {[llength $cut]} {
        unset_disable_timing $cut
    }
    set_propagated_clock [all_clocks]
}

# Take the clock gates' scan enables out of case analysis where it holds them at 1, and return how many. The
# timer then drops the gates' unconditional clock arc, because the conditional fall arc's condition is true,
# and no rising edge reaches a register behind a gate (shift mode).
proc open_clock_gates {} {
    set opened 0
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        set enable [get_pins -quiet [get_full_name $gate]/SE]
        if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
            set_logic_dc $enable
            incr opened
        }
    }
    return $opened
}
