# Synthesis of the patched RTL for a functional ECO
#
# gatesyn tools/synth_eco.tcl TOP OUT_DIR SDC LANES BLACKBOXES SOURCES...
# The frozen synthesis script with a late derate for synthesis alone (ECO1_SYNTH_DERATE). The ECO's cells take
# the places that the routed design leaves them, which its estimate of the layout does not foresee.
rename synthesize synthesize_frozen
proc synthesize {args} {
    set_timing_derate -late $::env(ECO1_SYNTH_DERATE)
    synthesize_frozen {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
