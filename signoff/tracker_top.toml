# Polarization tracker top level
include = "signoff/tracker_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tracker_top/1_synth.v"
def = "build/tracker_top/6_detail_place.def"
gds = "build/tracker_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_top.shift.sdc"]

[[macro]]
name = "tracker_part"
lef = "build/tracker_part/views/tracker_part.lef"
gds = "build/tracker_part/final.gds"
lib = { slow = "build/tracker_part/views/tracker_part_slow.lib", typical = "build/tracker_part/views/tracker_part_typical.lib", fast = "build/tracker_part/views/tracker_part_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave serves every burst as single transfers and takes no protection attribute, as the interface document states"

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
