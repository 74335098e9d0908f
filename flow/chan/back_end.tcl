# Partition back-end settings: clock trees and repair

# Clock trees
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 60
set ch_clk_insertion 350
set ch_clk_delay_buffer BUFx4_ASAP7_75t_R

# Repair margins, ps
set setup_margin 15
set hold_margin 12

# Hold repair may use the kit's delay cells, which the rule against the thinnest drives bars elsewhere. In
# the area of a BUFx4, HB4xp67 gives twice its delay at SS.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
}

# ECO on the routed layout: the scan constants whose nets are repaired too, and the slew and load margin in
# percent of the limits
set eco_constant_ports {scan_en test_mode}
set eco_slew_margin 20

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R
