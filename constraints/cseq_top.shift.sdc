# cseq_top, scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The tester holds test_mode and scan_en high for the whole shift, so every
# root mux passes scan_clk, every clock gate is open through its test enable
# and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low by the PLL and the PHYs during shift;
# test_mode 1 closes every root mux to them.
set_case_analysis 0 [get_ports {core_clk ch_clk*}]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chain ports, each with two fifths of the
# shift period.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_arrival -max 4000 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 4000 $scan_outputs
set_output_delay {*}$scan_arrival -min 0 $scan_outputs

# Functional ports
# Their flops shift from SI, so these ports keep the functional budgets and
# only the clock changes.
set phy_inputs [get_ports {phy*_row* phy*_col*}]
set phy_outputs [get_ports {phy*_alert phy*_ref_mark}]
set_input_delay {*}$scan_arrival -max 400 $phy_inputs
set_input_delay {*}$scan_arrival -min 0 $phy_inputs
set_output_delay {*}$scan_arrival -max 400 $phy_outputs
set_output_delay {*}$scan_arrival -min 0 $phy_outputs
set tsv_outputs [get_ports tsv_*]
set_output_delay {*}$scan_arrival -max 450 $tsv_outputs
set_output_delay {*}$scan_arrival -min 0 $tsv_outputs
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$scan_arrival -max 1200 $axi_inputs
set_input_delay {*}$scan_arrival -min 0 $axi_inputs
set_output_delay {*}$scan_arrival -max 1200 $axi_outputs
set_output_delay {*}$scan_arrival -min 0 $axi_outputs
# In shift the divider runs from scan_clk, which reaches it on an early branch of the tree, so
# cfg_clk_out can move before the registers' mean arrival. Nothing samples it in this mode, so its
# hold side gets 200 ps of slack from the outside.
set_output_delay {*}$scan_arrival -max 1200 [get_ports cfg_clk_out]
set_output_delay {*}$scan_arrival -min 200 [get_ports cfg_clk_out]

# Resets
# Every reset reaches only the asynchronous pins of its synchronizer, whose
# output test_mode holds released, so only their wire delays are bounded.
# Their delay counts from the clock's edge at the port, not from the
# registers' mean arrival: scan_clk reaches the registers about 1 ns after
# the port through its tree and the root muxes, which would leave the
# 1111 ps bound almost nothing for the wire.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
