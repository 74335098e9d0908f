# Partition floorplan and scan settings

# Floorplan
set utilization 0.60
# Core of release 1.0's layout (run release1), which the top is built around
set core_size {57.348 114.750}
# Clock trees, port, repair and hold buffers grew the placed scan netlist by
# 6% in the first routed run, so the core is sized for that much more.
set back_end_growth 0.06
# The spare stage adds 28 clusters of 2.08 um2 each after routing
set spare_area 58.3
set aspect 2.0
set core_margin 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set place_density 0.70

# Routing and pins
set min_layer M2
set max_layer M6
set pin_layer M5
set supply_pin_layer M6

# Scan
set chain_count 8
set lockup_cell DLLx1_ASAP7_75t_R
