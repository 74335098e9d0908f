include = ["signoff/cseq_chan.limits.toml", "signoff/cseq_chan.common.toml"]
design = "designs/cseq_chan.json"

# Release 1.0's layout
[files]
synth = "build/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan/10_eco.def"
gds = "build/cseq_chan/cseq_chan.gds"
