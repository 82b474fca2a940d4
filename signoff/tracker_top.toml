# Polarization tracker top level
include = ["signoff/tracker_top.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tracker_top/1_synth.v"
def = "build/tracker_top/final.def"
gds = "build/tracker_top/final.gds"

# Supplies enter at the bumps, on the M9 straps under each pad (flow/bumps.py writes these points)
[power]
sources.VDD = [["M9", 25.103, 11.647], ["M9", 25.103, 16.980], ["M9", 25.103, 22.313], ["M9", 15.103, 11.647], ["M9", 15.103, 16.980], ["M9", 15.103, 22.313], ["M9", 125.103, 11.647], ["M9", 125.103, 16.980], ["M9", 125.103, 22.313], ["M9", 115.103, 11.647], ["M9", 115.103, 16.980], ["M9", 115.103, 22.313], ["M9", 75.103, 61.647], ["M9", 75.103, 66.980], ["M9", 75.103, 72.313], ["M9", 65.103, 61.647], ["M9", 65.103, 66.980], ["M9", 65.103, 72.313], ["M9", 25.103, 111.647], ["M9", 25.103, 116.980], ["M9", 25.103, 122.313], ["M9", 15.103, 111.647], ["M9", 15.103, 116.980], ["M9", 15.103, 122.313], ["M9", 125.103, 111.647], ["M9", 125.103, 116.980], ["M9", 125.103, 122.313], ["M9", 115.103, 111.647], ["M9", 115.103, 116.980], ["M9", 115.103, 122.313], ["M9", 75.103, 161.647], ["M9", 75.103, 166.980], ["M9", 75.103, 172.313], ["M9", 65.103, 161.647], ["M9", 65.103, 166.980], ["M9", 65.103, 172.313], ["M9", 25.103, 211.647], ["M9", 25.103, 216.980], ["M9", 25.103, 222.313], ["M9", 15.103, 211.647], ["M9", 15.103, 216.980], ["M9", 15.103, 222.313], ["M9", 125.103, 211.647], ["M9", 125.103, 216.980], ["M9", 125.103, 222.313], ["M9", 115.103, 211.647], ["M9", 115.103, 216.980], ["M9", 115.103, 222.313], ["M9", 75.103, 261.647], ["M9", 75.103, 266.980], ["M9", 75.103, 272.313], ["M9", 65.103, 261.647], ["M9", 65.103, 266.980], ["M9", 65.103, 272.313], ["M9", 25.103, 311.647], ["M9", 25.103, 316.980], ["M9", 25.103, 322.313], ["M9", 15.103, 311.647], ["M9", 15.103, 316.980], ["M9", 15.103, 322.313], ["M9", 125.103, 311.647], ["M9", 125.103, 316.980], ["M9", 125.103, 322.313], ["M9", 115.103, 311.647], ["M9", 115.103, 316.980], ["M9", 115.103, 322.313], ["M9", 75.103, 361.647], ["M9", 75.103, 366.980], ["M9", 75.103, 372.313], ["M9", 65.103, 361.647], ["M9", 65.103, 366.980], ["M9", 65.103, 372.313], ["M9", 25.103, 411.647], ["M9", 25.103, 416.980], ["M9", 25.103, 422.313], ["M9", 15.103, 411.647], ["M9", 15.103, 416.980], ["M9", 15.103, 422.313], ["M9", 125.103, 411.647], ["M9", 125.103, 416.980], ["M9", 125.103, 422.313], ["M9", 115.103, 411.647], ["M9", 115.103, 416.980], ["M9", 115.103, 422.313], ["M9", 75.103, 461.647], ["M9", 75.103, 466.980], ["M9", 75.103, 472.313], ["M9", 65.103, 461.647], ["M9", 65.103, 466.980], ["M9", 65.103, 472.313], ["M9", 25.103, 511.647], ["M9", 25.103, 516.980], ["M9", 25.103, 522.313], ["M9", 15.103, 511.647], ["M9", 15.103, 516.980], ["M9", 15.103, 522.313], ["M9", 125.103, 511.647], ["M9", 125.103, 516.980], ["M9", 125.103, 522.313], ["M9", 115.103, 511.647], ["M9", 115.103, 516.980], ["M9", 115.103, 522.313], ["M9", 75.103, 561.647], ["M9", 75.103, 566.980], ["M9", 75.103, 572.313], ["M9", 65.103, 561.647], ["M9", 65.103, 566.980], ["M9", 65.103, 572.313], ["M9", 25.103, 611.647], ["M9", 25.103, 616.980], ["M9", 25.103, 622.313], ["M9", 15.103, 611.647], ["M9", 15.103, 616.980], ["M9", 15.103, 622.313], ["M9", 125.103, 611.647], ["M9", 125.103, 616.980], ["M9", 125.103, 622.313], ["M9", 115.103, 611.647], ["M9", 115.103, 616.980], ["M9", 115.103, 622.313]]
sources.VSS = [["M9", 80.103, 11.647], ["M9", 80.103, 16.980], ["M9", 80.103, 22.313], ["M9", 70.103, 11.647], ["M9", 70.103, 16.980], ["M9", 70.103, 22.313], ["M9", 30.103, 61.647], ["M9", 30.103, 66.980], ["M9", 30.103, 72.313], ["M9", 20.103, 61.647], ["M9", 20.103, 66.980], ["M9", 20.103, 72.313], ["M9", 130.103, 61.647], ["M9", 130.103, 66.980], ["M9", 130.103, 72.313], ["M9", 120.103, 61.647], ["M9", 120.103, 66.980], ["M9", 120.103, 72.313], ["M9", 80.103, 111.647], ["M9", 80.103, 116.980], ["M9", 80.103, 122.313], ["M9", 70.103, 111.647], ["M9", 70.103, 116.980], ["M9", 70.103, 122.313], ["M9", 30.103, 161.647], ["M9", 30.103, 166.980], ["M9", 30.103, 172.313], ["M9", 20.103, 161.647], ["M9", 20.103, 166.980], ["M9", 20.103, 172.313], ["M9", 130.103, 161.647], ["M9", 130.103, 166.980], ["M9", 130.103, 172.313], ["M9", 120.103, 161.647], ["M9", 120.103, 166.980], ["M9", 120.103, 172.313], ["M9", 80.103, 211.647], ["M9", 80.103, 216.980], ["M9", 80.103, 222.313], ["M9", 70.103, 211.647], ["M9", 70.103, 216.980], ["M9", 70.103, 222.313], ["M9", 30.103, 261.647], ["M9", 30.103, 266.980], ["M9", 30.103, 272.313], ["M9", 20.103, 261.647], ["M9", 20.103, 266.980], ["M9", 20.103, 272.313], ["M9", 130.103, 261.647], ["M9", 130.103, 266.980], ["M9", 130.103, 272.313], ["M9", 120.103, 261.647], ["M9", 120.103, 266.980], ["M9", 120.103, 272.313], ["M9", 80.103, 311.647], ["M9", 80.103, 316.980], ["M9", 80.103, 322.313], ["M9", 70.103, 311.647], ["M9", 70.103, 316.980], ["M9", 70.103, 322.313], ["M9", 30.103, 361.647], ["M9", 30.103, 366.980], ["M9", 30.103, 372.313], ["M9", 20.103, 361.647], ["M9", 20.103, 366.980], ["M9", 20.103, 372.313], ["M9", 130.103, 361.647], ["M9", 130.103, 366.980], ["M9", 130.103, 372.313], ["M9", 120.103, 361.647], ["M9", 120.103, 366.980], ["M9", 120.103, 372.313], ["M9", 80.103, 411.647], ["M9", 80.103, 416.980], ["M9", 80.103, 422.313], ["M9", 70.103, 411.647], ["M9", 70.103, 416.980], ["M9", 70.103, 422.313], ["M9", 30.103, 461.647], ["M9", 30.103, 466.980], ["M9", 30.103, 472.313], ["M9", 20.103, 461.647], ["M9", 20.103, 466.980], ["M9", 20.103, 472.313], ["M9", 130.103, 461.647], ["M9", 130.103, 466.980], ["M9", 130.103, 472.313], ["M9", 120.103, 461.647], ["M9", 120.103, 466.980], ["M9", 120.103, 472.313], ["M9", 80.103, 511.647], ["M9", 80.103, 516.980], ["M9", 80.103, 522.313], ["M9", 70.103, 511.647], ["M9", 70.103, 516.980], ["M9", 70.103, 522.313], ["M9", 30.103, 561.647], ["M9", 30.103, 566.980], ["M9", 30.103, 572.313], ["M9", 20.103, 561.647], ["M9", 20.103, 566.980], ["M9", 20.103, 572.313], ["M9", 130.103, 561.647], ["M9", 130.103, 566.980], ["M9", 130.103, 572.313], ["M9", 120.103, 561.647], ["M9", 120.103, 566.980], ["M9", 120.103, 572.313], ["M9", 80.103, 611.647], ["M9", 80.103, 616.980], ["M9", 80.103, 622.313], ["M9", 70.103, 611.647], ["M9", 70.103, 616.980], ["M9", 70.103, 622.313]]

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

# Crossings between clk_core and hclk, and the asynchronous resets (specification, "Clocks, modes and
# resets" and "Top: configuration and history")
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req", "u_ahb.fetch_req", "u_history.fetch_ack", "u_shadow.cfg_ack"]
reason = "request and acknowledge toggles of the configuration bundle and the history readback, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.meta", "u_reset.u_core_sync.sync"]
reason = "asynchronous reset pin into the clk_core reset synchronizer (asserts at once, releases on the second edge)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_hclk_sync.meta", "u_reset.u_hclk_sync.sync"]
reason = "asynchronous reset pin into the hclk reset synchronizer (asserts at once, releases on the second edge)"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_q_n", "u_reset.u_hclk_sync.sync"]
reason = "each domain's reset state into the other domain's second reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bundle_*"]
to = ["u_shadow.*"]
reason = "configuration bundle, held by the hclk side from the request toggle until the acknowledge returns, loaded by the shadow when its synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.fetch_addr"]
to = ["u_history.*"]
reason = "history readback address, held from the fetch request toggle until the acknowledge returns, used when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_history.fetch_ptr", "u_history.fetch_data"]
to = ["u_ahb.hist_ptr", "u_ahb.hist_hi", "u_ahb.hist_lo"]
reason = "fetched history entry and pointer, held from the acknowledge toggle on, taken when the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave serves every burst as single transfers and takes no protection attribute, as the interface document states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the slave decodes address bits [7:2] only and supports word transfers alone (interface document, \"Top ports (tracker_top)\")"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so only bit 1 of the transfer type is read (interface document, \"Top ports (tracker_top)\")"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 19, and unused bits ignore writes (interface document, \"Register map\")"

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
