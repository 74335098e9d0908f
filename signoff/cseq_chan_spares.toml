# Release 1.3: release 1.2's routed partition (release 1.1's layout) with spare clusters for metal-only
# ECOs, placed on free sites and tied off
include = ["signoff/cseq_chan.limits.toml", "signoff/cseq_chan.common.toml"]
name = "cseq_chan"
design = "build/eco/src/designs/cseq_chan.json"

[files]
synth = "build/eco/synth/cseq_chan/cseq_chan.v"
def = "build/cseq_chan_spares/11_spares.def"
gds = "build/cseq_chan_spares/cseq_chan.gds"

[frozen]
start = "build/cseq_chan_eco/10_eco.def"
keep = ["outline", "pins", "pin_order", "logic", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spares take the sites of fillers and decaps, and only their tie nets are routed; every other cell, the clock trees and the logic stay release 1.2's. The spare flops are excepted from the logic and clock tree items, which count them as added registers, although every input of theirs is tied and no output is read"

# The spare stage's own targets: no cell of release 1.2 removed, moved or resized, and the cells added
# exactly the 28 clusters of 15 spares and 2 tie cells
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 476
max = 476
