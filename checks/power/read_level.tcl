# Cells, memories and netlist of one level at the typical corner

source [file join [file dirname [file normalize [info script]]] .. cells.tcl]
read_cell_libraries $platform TT
foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(POWER_MACRO_LEFS) {
    read_lef $lef
}
puts "reading $::env(POWER_NETLIST)"
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_MODULE)
