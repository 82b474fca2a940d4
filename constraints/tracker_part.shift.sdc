# Partition, scan shift mode

# Times in ps, loads in fF
set period 10000

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en high, which opens every clock gate and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# Environment and derates
set typical_only_macros {fakeregfile_64x64 fakeram7_64x256}
source constraints/tracker_common.sdc

# Budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port but the clock and scan_en takes 30% of the period
set budget [expr {0.30 * $period}]
set inputs [get_ports {rst_n scan_in[*] obs_valid obs_data[*] jones_* cfg_*}]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
