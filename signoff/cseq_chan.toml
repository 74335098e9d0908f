include = "signoff/cseq_chan.limits.toml"
design = "designs/cseq_chan.json"

[files]
synth = "build/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan/6_detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/cseq_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cseq_chan.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain leaves one clock tree for another"
