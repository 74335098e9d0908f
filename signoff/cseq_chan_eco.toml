# Release 1.1: the refresh fix and its bench steps (eco/), applied to a copy of release 1.0's RTL and
# bench, as an ECO on release 1.0's routed partition
include = ["signoff/cseq_chan.limits.toml", "signoff/cseq_chan.common.toml"]
name = "cseq_chan"
design = "build/eco/src/designs/cseq_chan.json"

[files]
synth = "build/eco/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan_eco/10_eco.def"
gds = "build/cseq_chan_eco/cseq_chan.gds"

# The fix reaches a third of the partition's logic, so the partition is laid out again inside release
# 1.0's floorplan: the outline, the pins and their order stay release 1.0's.
[frozen]
start = "build/cseq_chan/10_eco.def"
keep = ["outline", "pins", "pin_order"]
reason = "the partition is laid out again from the fixed netlist inside release 1.0's floorplan, so only its outline and pins are kept"
