# Polarization tracker partition
include = ["signoff/tracker_part.limits.toml", "signoff/coverage.toml"]
design = "build/source/tracker_part.json"
patience = 4

[files]
synth = "build/tracker_part/1_synth.v"
def = "build/tracker_part/final.def"
gds = "build/tracker_part/final.gds"

# Drop and power at the peak: the workload's sustained acquisition window
[power]
from_ns = "sustain_start_ns"
to_ns = "sustain_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tracker_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_part.shift.sdc"]

# The memories' views lose their power tables, so that their power is the specification's estimate
# alone (power.macro_mw in the limits), not that plus the tables of these placeholder views
[[macro]]
name = "fakeregfile_64x64"
lib = "build/macros/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
lib = "build/macros/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.v"]

# History memory of the top, whose RTL runs around the partition in the bench
[[macro]]
name = "fakeram_256x64"
lib = "build/macros/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.v"]

# Stokes reports at the partition's own pins, since the top reads only p12, p13 and the error power
[[extra_bench]]
top = "tb_part"
files = ["tb/tb_tracker_pkg.sv", "tb/tb_part.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# West ports of the partition
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 0.42]

# East ports: 55% of the period outside the partition
[[timing.port]]
name = "stokes_*"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "jones_*"
modes = ["func"]
input_ns = [0.0, 0.4889]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4889]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4889]

# Scan ports: 30% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Neighbours are adjacent blocks
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Committed hand-off views, equal to the package that make handoff builds (make handoff-views copies them)
[[rebuilt]]
committed = "views/tracker_part/*.lef"
built = "build/handoff/tracker_part/*.lef"

[[rebuilt]]
committed = "views/tracker_part/*.lib"
built = "build/handoff/tracker_part/*.lib"

[[rebuilt]]
committed = "views/tracker_part/*.sdc"
built = "build/handoff/tracker_part/*.sdc"

[[rebuilt]]
committed = "views/tracker_part/*.scan.toml"
built = "build/handoff/tracker_part/*.scan.toml"
