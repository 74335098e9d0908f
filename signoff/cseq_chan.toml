include = ["signoff/cseq_chan.limits.toml", "signoff/cseq_chan.common.toml"]
design = "designs/cseq_chan.json"

[files]
synth = "build/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan/11_spares.def"
gds = "build/cseq_chan/cseq_chan.gds"
