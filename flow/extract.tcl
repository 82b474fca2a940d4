# Parasitics of a routed level from its DEF, extracted as sign-off extracts them: OpenROAD's extractor with
# the platform's rules and each via layer's resistance. The rules hold no via resistance, and the router's
# own extractor gives about 15% more capacitance and 2% less resistance than this one on the partition.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's estimates give each via layer's resistance in kilohms; the technology takes ohms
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
