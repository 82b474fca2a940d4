# Top level, functional mode

# Times in ps, loads in fF
set core_period 888.9
set bus_period 2500

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Environment and derates
set typical_only_macros {fakeram_256x64}
source constraints/tracker_common.sdc

# Budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival hclk]

# Observation ports and tap buses, clk_core
set_input_delay {*}$core -max 380 [get_ports {obs*_valid obs*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {obs*_valid obs*_data[*]}]
set_output_delay {*}$core -max 380 [get_ports {obs*_ready tap*}]
set_output_delay {*}$core -min 0 [get_ports {obs*_ready tap*}]

# AHB-Lite slave, hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 1250 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1250 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan ports: chains 0 to 37 on clk_core, 38 and 39 on hclk, each with 30% of its clock's period
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set bus_scan_in [get_ports {scan_in[38] scan_in[39]}]
set bus_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$bus -max [expr {0.30 * $bus_period}] $bus_scan_in
set_input_delay {*}$bus -min 0 $bus_scan_in
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$bus -max [expr {0.30 * $bus_period}] $bus_scan_out
set_output_delay {*}$bus -min 0 $bus_scan_out

# Hold scan_en low, since the design has no at-speed capture mode
# scan_en only changes with the clocks stopped between shift and functional operation, and shift mode holds
# it at 1, so neither mode times it as data. Across the partition boundary it cannot meet a share of the
# 888.9 ps period, and timed on hclk it would meet the crossing bound at every partition pin.
set_case_analysis 0 [get_ports scan_en]

# Asynchronous resets
# The pins are asynchronous (interface document, "Resets"). Bound the wire to each reset synchronizer's clear
# pins to one period of its clock and drop hold, which a synchronizer does not need.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $bus_period
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk_core and hclk
# The clocks are asynchronous and every crossing goes through a two-flop synchronizer or a bundle held
# stable by the request and acknowledge toggles (specification, "Top: configuration and history").
# Bound each crossing to one core period, which keeps the bundle settled before its toggle is seen,
# and drop hold, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
