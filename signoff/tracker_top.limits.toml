# Polarization tracker top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "obs*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "tap*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[power]
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_obs_interval_cycles"
max = 6.0

# Frozen outline: the column of four partitions with their channels, the spine and the history memories (specification, "RTL freeze and outlines")
[[goal]]
figure = "die_area_um2"
max = 92055
