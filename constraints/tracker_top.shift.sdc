# Top level, scan shift mode

# Times in ps, loads in fF
set period 10000

# clk_core and hclk
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en high, which opens every clock gate and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# Environment and derates
set typical_only_macros {fakeram_256x64}
source constraints/tracker_common.sdc

# Budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival hclk]

# Every clocked port takes 30% of the period
set budget [expr {0.30 * $period}]
# Scan chains 38 and 39 run on hclk, the others on clk_core
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} { lappend core_chains $chain }
set core_inputs [get_ports [concat {obs*_valid obs*_data[*]} [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [get_ports [concat {obs*_ready tap*} [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[38] scan_in[39]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[38] scan_out[39]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max $budget $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $budget $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Asynchronous resets
# The pins are asynchronous (interface document, "Resets"). Bound the wire to each reset synchronizer's clear
# pins to one period and drop hold, which a synchronizer does not need.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $period
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk_core and hclk
# The clocks stay asynchronous in shift, and each chain stays within one clock (interface document,
# "Top ports"). Bound each crossing to one period and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
