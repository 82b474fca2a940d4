# Parasitics of a routed level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Take each via layer's resistance from the platform's estimates, in kilohms there and ohms here. The rules
# hold none, and sign-off sets the same values.
set tech [ord::get_db_tech]
set cuts 0
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {$cuts == 0} { error "no via resistance found in $platform/setRC.tcl" }
puts "EXTRACT via resistances of $cuts layers from the platform"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT wrote $::env(EXTRACT_SPEF)"
