# Kythnos-CSEQ top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 18,000 placed cells of the top's own; synthesis settings alone move the count by half
cells = 36000

[limits]
# The top's share of the 3% static drop per rail; each partition has the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# Each SRAM's share of the drop analysis
macro_mw.fakeram7_256x32 = 2.5

# Functional clocks: core_clk and ch_clk0 to ch_clk7 at 900 MHz, cfg_clk at core_clk / 2
[[timing.clock]]
name = "core_clk"
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]
modes = ["func"]

[[timing.clock]]
name = "ch_clk*"
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]
modes = ["func"]

[[timing.clock]]
name = "cfg_clk"
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]
modes = ["func"]

# Scan shift, 100 MHz
[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
modes = ["shift"]

# Every other clock (the forwarded cfg_clk_out), in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

# PHY command ports and parity alerts, south edge, ch_clk0 to ch_clk7
[[timing.port]]
name = "phy*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["func"]

# Core-die slots and return selects to the TSV drivers, north edge, core_clk
[[timing.port]]
name = "tsv_*"
output_ns = [0.0, 0.45]
modes = ["func"]

# AXI4-Lite from the management controller, east edge, cfg_clk
[[timing.port]]
name = "axi_*"
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
modes = ["func"]

# Sustained load: 16 pseudo-channels at one column command per two core_clk cycles is 8,000 per 1,000 cycles.
# The figure is counted over an 8,192-cycle window, whose two edges can each cut one command per pseudo-channel.
[[goal]]
figure = "bench_col_per_kcycle"
min = 7996

# Uncontended column word from the partition's PHY port to its core-die slot, in core_clk cycles
[[goal]]
figure = "bench_col_latency_max"
max = 11

# Outline at RTL freeze: 548.640 x 174.960 um, the row of eight partitions with its channels and the band above
[[goal]]
figure = "die_area_um2"
max = 96000
