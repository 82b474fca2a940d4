# Polarization tracker top level
include = ["signoff/tracker_top.limits.toml", "signoff/coverage.toml"]
design = "build/source/tracker_top.json"
patience = 4

[files]
synth = "build/tracker_top/1_synth.v"
def = "build/tracker_top/final.def"
gds = "build/tracker_top/final.gds"

# Supplies enter at the bumps, on the M9 straps under each pad (flow/bumps.py writes these points)
# Drop and power at the peak: the workload's sustained acquisition window
[power]
from_ns = "sustain_start_ns"
to_ns = "sustain_end_ns"
sources.VDD = [["M9", 30.103, 11.647], ["M9", 30.103, 16.980], ["M9", 30.103, 22.313], ["M9", 24.103, 11.647], ["M9", 24.103, 16.980], ["M9", 24.103, 22.313], ["M9", 18.103, 11.647], ["M9", 18.103, 16.980], ["M9", 18.103, 22.313], ["M9", 126.103, 11.647], ["M9", 126.103, 16.980], ["M9", 126.103, 22.313], ["M9", 120.103, 11.647], ["M9", 120.103, 16.980], ["M9", 120.103, 22.313], ["M9", 78.103, 61.647], ["M9", 78.103, 66.980], ["M9", 78.103, 72.313], ["M9", 72.103, 61.647], ["M9", 72.103, 66.980], ["M9", 72.103, 72.313], ["M9", 66.103, 61.647], ["M9", 66.103, 66.980], ["M9", 66.103, 72.313], ["M9", 30.103, 111.647], ["M9", 30.103, 116.980], ["M9", 30.103, 122.313], ["M9", 24.103, 111.647], ["M9", 24.103, 116.980], ["M9", 24.103, 122.313], ["M9", 18.103, 111.647], ["M9", 18.103, 116.980], ["M9", 18.103, 122.313], ["M9", 126.103, 111.647], ["M9", 126.103, 116.980], ["M9", 126.103, 122.313], ["M9", 120.103, 111.647], ["M9", 120.103, 116.980], ["M9", 120.103, 122.313], ["M9", 78.103, 161.647], ["M9", 78.103, 166.980], ["M9", 78.103, 172.313], ["M9", 72.103, 161.647], ["M9", 72.103, 166.980], ["M9", 72.103, 172.313], ["M9", 66.103, 161.647], ["M9", 66.103, 166.980], ["M9", 66.103, 172.313], ["M9", 30.103, 211.647], ["M9", 30.103, 216.980], ["M9", 30.103, 222.313], ["M9", 24.103, 211.647], ["M9", 24.103, 216.980], ["M9", 24.103, 222.313], ["M9", 18.103, 211.647], ["M9", 18.103, 216.980], ["M9", 18.103, 222.313], ["M9", 126.103, 211.647], ["M9", 126.103, 216.980], ["M9", 126.103, 222.313], ["M9", 120.103, 211.647], ["M9", 120.103, 216.980], ["M9", 120.103, 222.313], ["M9", 78.103, 261.647], ["M9", 78.103, 266.980], ["M9", 78.103, 272.313], ["M9", 72.103, 261.647], ["M9", 72.103, 266.980], ["M9", 72.103, 272.313], ["M9", 66.103, 261.647], ["M9", 66.103, 266.980], ["M9", 66.103, 272.313], ["M9", 30.103, 311.647], ["M9", 30.103, 316.980], ["M9", 30.103, 322.313], ["M9", 24.103, 311.647], ["M9", 24.103, 316.980], ["M9", 24.103, 322.313], ["M9", 18.103, 311.647], ["M9", 18.103, 316.980], ["M9", 18.103, 322.313], ["M9", 126.103, 311.647], ["M9", 126.103, 316.980], ["M9", 126.103, 322.313], ["M9", 120.103, 311.647], ["M9", 120.103, 316.980], ["M9", 120.103, 322.313], ["M9", 78.103, 361.647], ["M9", 78.103, 366.980], ["M9", 78.103, 372.313], ["M9", 72.103, 361.647], ["M9", 72.103, 366.980], ["M9", 72.103, 372.313], ["M9", 66.103, 361.647], ["M9", 66.103, 366.980], ["M9", 66.103, 372.313], ["M9", 30.103, 411.647], ["M9", 30.103, 416.980], ["M9", 30.103, 422.313], ["M9", 24.103, 411.647], ["M9", 24.103, 416.980], ["M9", 24.103, 422.313], ["M9", 18.103, 411.647], ["M9", 18.103, 416.980], ["M9", 18.103, 422.313], ["M9", 126.103, 411.647], ["M9", 126.103, 416.980], ["M9", 126.103, 422.313], ["M9", 120.103, 411.647], ["M9", 120.103, 416.980], ["M9", 120.103, 422.313], ["M9", 78.103, 461.647], ["M9", 78.103, 466.980], ["M9", 78.103, 472.313], ["M9", 72.103, 461.647], ["M9", 72.103, 466.980], ["M9", 72.103, 472.313], ["M9", 66.103, 461.647], ["M9", 66.103, 466.980], ["M9", 66.103, 472.313], ["M9", 30.103, 511.647], ["M9", 30.103, 516.980], ["M9", 30.103, 522.313], ["M9", 24.103, 511.647], ["M9", 24.103, 516.980], ["M9", 24.103, 522.313], ["M9", 18.103, 511.647], ["M9", 18.103, 516.980], ["M9", 18.103, 522.313], ["M9", 126.103, 511.647], ["M9", 126.103, 516.980], ["M9", 126.103, 522.313], ["M9", 120.103, 511.647], ["M9", 120.103, 516.980], ["M9", 120.103, 522.313], ["M9", 78.103, 561.647], ["M9", 78.103, 566.980], ["M9", 78.103, 572.313], ["M9", 72.103, 561.647], ["M9", 72.103, 566.980], ["M9", 72.103, 572.313], ["M9", 66.103, 561.647], ["M9", 66.103, 566.980], ["M9", 66.103, 572.313], ["M9", 30.103, 611.647], ["M9", 30.103, 616.980], ["M9", 30.103, 622.313], ["M9", 24.103, 611.647], ["M9", 24.103, 616.980], ["M9", 24.103, 622.313], ["M9", 18.103, 611.647], ["M9", 18.103, 616.980], ["M9", 18.103, 622.313], ["M9", 126.103, 611.647], ["M9", 126.103, 616.980], ["M9", 126.103, 622.313], ["M9", 120.103, 611.647], ["M9", 120.103, 616.980], ["M9", 120.103, 622.313]]
sources.VSS = [["M9", 75.103, 11.647], ["M9", 75.103, 16.980], ["M9", 75.103, 22.313], ["M9", 69.103, 11.647], ["M9", 69.103, 16.980], ["M9", 69.103, 22.313], ["M9", 27.103, 61.647], ["M9", 27.103, 66.980], ["M9", 27.103, 72.313], ["M9", 21.103, 61.647], ["M9", 21.103, 66.980], ["M9", 21.103, 72.313], ["M9", 15.103, 61.647], ["M9", 15.103, 66.980], ["M9", 15.103, 72.313], ["M9", 129.103, 61.647], ["M9", 129.103, 66.980], ["M9", 129.103, 72.313], ["M9", 123.103, 61.647], ["M9", 123.103, 66.980], ["M9", 123.103, 72.313], ["M9", 117.103, 61.647], ["M9", 117.103, 66.980], ["M9", 117.103, 72.313], ["M9", 75.103, 111.647], ["M9", 75.103, 116.980], ["M9", 75.103, 122.313], ["M9", 69.103, 111.647], ["M9", 69.103, 116.980], ["M9", 69.103, 122.313], ["M9", 27.103, 161.647], ["M9", 27.103, 166.980], ["M9", 27.103, 172.313], ["M9", 21.103, 161.647], ["M9", 21.103, 166.980], ["M9", 21.103, 172.313], ["M9", 15.103, 161.647], ["M9", 15.103, 166.980], ["M9", 15.103, 172.313], ["M9", 129.103, 161.647], ["M9", 129.103, 166.980], ["M9", 129.103, 172.313], ["M9", 123.103, 161.647], ["M9", 123.103, 166.980], ["M9", 123.103, 172.313], ["M9", 117.103, 161.647], ["M9", 117.103, 166.980], ["M9", 117.103, 172.313], ["M9", 75.103, 211.647], ["M9", 75.103, 216.980], ["M9", 75.103, 222.313], ["M9", 69.103, 211.647], ["M9", 69.103, 216.980], ["M9", 69.103, 222.313], ["M9", 27.103, 261.647], ["M9", 27.103, 266.980], ["M9", 27.103, 272.313], ["M9", 21.103, 261.647], ["M9", 21.103, 266.980], ["M9", 21.103, 272.313], ["M9", 15.103, 261.647], ["M9", 15.103, 266.980], ["M9", 15.103, 272.313], ["M9", 129.103, 261.647], ["M9", 129.103, 266.980], ["M9", 129.103, 272.313], ["M9", 123.103, 261.647], ["M9", 123.103, 266.980], ["M9", 123.103, 272.313], ["M9", 117.103, 261.647], ["M9", 117.103, 266.980], ["M9", 117.103, 272.313], ["M9", 75.103, 311.647], ["M9", 75.103, 316.980], ["M9", 75.103, 322.313], ["M9", 69.103, 311.647], ["M9", 69.103, 316.980], ["M9", 69.103, 322.313], ["M9", 27.103, 361.647], ["M9", 27.103, 366.980], ["M9", 27.103, 372.313], ["M9", 21.103, 361.647], ["M9", 21.103, 366.980], ["M9", 21.103, 372.313], ["M9", 15.103, 361.647], ["M9", 15.103, 366.980], ["M9", 15.103, 372.313], ["M9", 129.103, 361.647], ["M9", 129.103, 366.980], ["M9", 129.103, 372.313], ["M9", 123.103, 361.647], ["M9", 123.103, 366.980], ["M9", 123.103, 372.313], ["M9", 117.103, 361.647], ["M9", 117.103, 366.980], ["M9", 117.103, 372.313], ["M9", 75.103, 411.647], ["M9", 75.103, 416.980], ["M9", 75.103, 422.313], ["M9", 69.103, 411.647], ["M9", 69.103, 416.980], ["M9", 69.103, 422.313], ["M9", 27.103, 461.647], ["M9", 27.103, 466.980], ["M9", 27.103, 472.313], ["M9", 21.103, 461.647], ["M9", 21.103, 466.980], ["M9", 21.103, 472.313], ["M9", 15.103, 461.647], ["M9", 15.103, 466.980], ["M9", 15.103, 472.313], ["M9", 129.103, 461.647], ["M9", 129.103, 466.980], ["M9", 129.103, 472.313], ["M9", 123.103, 461.647], ["M9", 123.103, 466.980], ["M9", 123.103, 472.313], ["M9", 117.103, 461.647], ["M9", 117.103, 466.980], ["M9", 117.103, 472.313], ["M9", 75.103, 511.647], ["M9", 75.103, 516.980], ["M9", 75.103, 522.313], ["M9", 69.103, 511.647], ["M9", 69.103, 516.980], ["M9", 69.103, 522.313], ["M9", 27.103, 561.647], ["M9", 27.103, 566.980], ["M9", 27.103, 572.313], ["M9", 21.103, 561.647], ["M9", 21.103, 566.980], ["M9", 21.103, 572.313], ["M9", 15.103, 561.647], ["M9", 15.103, 566.980], ["M9", 15.103, 572.313], ["M9", 129.103, 561.647], ["M9", 129.103, 566.980], ["M9", 129.103, 572.313], ["M9", 123.103, 561.647], ["M9", 123.103, 566.980], ["M9", 123.103, 572.313], ["M9", 117.103, 561.647], ["M9", 117.103, 566.980], ["M9", 117.103, 572.313], ["M9", 75.103, 611.647], ["M9", 75.103, 616.980], ["M9", 75.103, 622.313], ["M9", 69.103, 611.647], ["M9", 69.103, 616.980], ["M9", 69.103, 622.313]]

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

[[macro]]
name = "fakeram_256x64"
lib = "build/macros/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.v"]

# Crossings between clk_core and hclk, and the asynchronous resets (specification, "Clocks, modes and
# resets" and "Top: configuration and history")
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req", "u_ahb.fetch_req", "u_history.fetch_ack", "u_shadow.cfg_ack"]
gated_by = ["u_reset.core_rst_q_n"]
reason = "request and acknowledge toggles of the configuration bundle and the history readback, each into a two-flop synchronizer; the clk_core synchronizers clear synchronously with the stretched clk_core reset, which a counter holds for 16 cycles after the pin's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lock.locked", "u_lock.loss_toggle"]
reason = "rotation lock state and loss toggle of the clk_core detector, each into a two-flop synchronizer on hclk"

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

# Committed hand-off views, equal to the package that make handoff builds (make handoff-views copies them)
[[rebuilt]]
committed = "views/tracker_top/*.lef"
built = "build/handoff/tracker_top/*.lef"

[[rebuilt]]
committed = "views/tracker_top/*.lib"
built = "build/handoff/tracker_top/*.lib"

[[rebuilt]]
committed = "views/tracker_top/*.sdc"
built = "build/handoff/tracker_top/*.sdc"

[[rebuilt]]
committed = "views/tracker_top/*.scan.toml"
built = "build/handoff/tracker_top/*.scan.toml"
