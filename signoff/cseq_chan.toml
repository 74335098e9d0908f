include = "signoff/cseq_chan.limits.toml"
design = "designs/cseq_chan.json"

[files]
synth = "build/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan/9_post_route.def"
gds = "build/cseq_chan/cseq_chan.gds"

[[mode]]
name = "func"
sdc = ["constraints/cseq_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cseq_chan.shift.sdc"]

# Clock ports, driven by the last buffer of the top's trunk
[[timing.port]]
name = ["ch_clk", "core_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# North edge in core_clk, registered on both sides, with half the period on each side
[[timing.port]]
name = ["core_rst_sync", "slot*", "rsv_*", "act*", "trr*", "ref_tick*", "cfg_*", "pd_state", "evt_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
modes = ["func"]

# Shift: the chain ports get two fifths of the shift period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# Shift: the functional ports keep their functional budgets against scan_clk
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["shift"]

[[timing.port]]
name = ["core_rst_sync", "slot*", "rsv_*", "act*", "trr*", "ref_tick*", "cfg_*", "pd_state", "evt_*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
modes = ["shift"]

# Every data port: a BUFx2 of the neighbor drives it, and it sees 5 fF of wire and pin
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain leaves one clock tree for another"

# The SRAM sits in the top's trackers, which the partition's bench simulates
# around it, so the bench needs the SRAM's model
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]
