# Polarization tracker partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_64x256 = 3.0

# Frozen outline: 54% starting utilization of the synthesized partition at 1.5:1 (specification, "RTL freeze and outlines")
[[goal]]
figure = "die_area_um2"
max = 15024
