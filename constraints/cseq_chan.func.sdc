# cseq_chan, functional mode (ps, fF)

# Clocks
create_clock -name ch_clk -period 1111 [get_ports ch_clk]
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode is tied low and scan_en held low in functional operation, so every
# root mux passes its functional clock and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk only reaches the root muxes, which test_mode 0 closes to it; the
# tester leaves it low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ch_clk core_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY interface, south edge
set phy_arrival [at_mean_arrival ch_clk]
set phy_inputs [get_ports {phy_row* phy_col*}]
set phy_outputs [get_ports {phy_alert phy_ref_mark}]
set_input_delay {*}$phy_arrival -max 400 $phy_inputs
set_input_delay {*}$phy_arrival -min 0 $phy_inputs
set_output_delay {*}$phy_arrival -max 400 $phy_outputs
set_output_delay {*}$phy_arrival -min 0 $phy_outputs

# Top interface, north edge
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {core_rst_sync rsv_gnt* trr* ref_tick* cfg_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {slot* rsv_req* act* trr* pd_state evt_* scan_out*}]
set_input_delay {*}$core_arrival -max 555 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 555 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Clock domain crossings
# ch_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer (Gray queue pointers, Gray event counts, level and
# toggle flags) or is queue entry data. An entry is written at the same edge
# that moves the write pointer past it, and core_clk reads it only once that
# pointer has passed both synchronizer stages, at least one core_clk cycle
# after the bound below. One period bounds the skew between bits of a Gray
# word to less than one count, and the crossing checks of sign-off cover the
# synchronizer structure.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]

# Reset
# ch_rst_n is asserted asynchronously and released through the two-flop
# reset synchronizer in chan_clk_rst, so only its wire delay is bounded.
set_input_delay {*}$phy_arrival 0 [get_ports ch_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n]
