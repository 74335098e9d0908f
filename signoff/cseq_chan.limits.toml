# Kythnos-CSEQ channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 27,000 placed cells; synthesis settings alone move the count by half
cells = 54000

[limits]
# The partition's share of the 3% static drop per rail; the top has the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# Functional clocks, 900 MHz
[[timing.clock]]
name = "ch_clk"
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]
modes = ["func"]

[[timing.clock]]
name = "core_clk"
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]
modes = ["func"]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
modes = ["shift"]

# Every other clock, in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

# PHY command ports and parity alert, south edge, ch_clk
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["func"]

# Outline at RTL freeze: 58.428 x 115.830 um, the die in which the routed cells and taps fill 60% of the core
[[goal]]
figure = "die_area_um2"
max = 6770

# Twice as tall as wide
[[goal]]
figure = "aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.95
max = 2.05
