# cseq_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
for {set i 0} {$i < 8} {incr i} {
    create_clock -name ch_clk$i -period 1111 [get_ports ch_clk$i]
}
# cfg_clk is taken on the buffer behind the divider flop, because the tree
# builder stops on a generated clock at a register's own output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 \
    [get_pins u_clk_rst/u_cfg_div/u_buf/Y]
# The management controller times AXI against the forwarded clock at its pin.
create_generated_clock -name cfg_clk_out -source [get_pins u_clk_rst/u_cfg_div/u_buf/Y] -master_clock cfg_clk -divide_by 1 \
    [get_ports cfg_clk_out]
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
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ch_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY interfaces, south edge
for {set i 0} {$i < 8} {incr i} {
    set phy_arrival [at_mean_arrival ch_clk$i]
    set phy_inputs [get_ports "phy${i}_row* phy${i}_col*"]
    set phy_outputs [get_ports "phy${i}_alert phy${i}_ref_mark"]
    set_input_delay {*}$phy_arrival -max 400 $phy_inputs
    set_input_delay {*}$phy_arrival -min 0 $phy_inputs
    set_output_delay {*}$phy_arrival -max 400 $phy_outputs
    set_output_delay {*}$phy_arrival -min 0 $phy_outputs
}

# Core-die slots and return selects, north edge
set core_arrival [at_mean_arrival core_clk]
set tsv_outputs [get_ports tsv_*]
set_output_delay {*}$core_arrival -max 450 $tsv_outputs
set_output_delay {*}$core_arrival -min 0 $tsv_outputs

# Scan ports, west edge
# In this mode scan_en is 0, so no register takes SI and the tester reads no
# scan_out. The ports keep a core_clk budget and their hold checks, and their
# setup checks are false: the equivalence check holds scan_en at 0 and proves
# the netlist equal to the RTL, which has no scan path, so no register's next
# state depends on scan_in, and scan_out only shows the chain's last register.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max 555 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 100 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
# Setup from scan_in and to scan_out is false while scan_en is 0 (see above).
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs

# AXI4-Lite, east edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock cfg_clk_out -max 1200 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 1200 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# Resets
# core_rst_n and cfg_rst_n are asserted asynchronously and released through
# the two-flop reset synchronizers of top_clk_rst, and each ch_rst_n through
# those in its partition, so only their wire delays are bounded.
set_input_delay {*}$core_arrival 0 [get_ports {core_rst_n cfg_rst_n}]
for {set i 0} {$i < 8} {incr i} {
    set_input_delay {*}[at_mean_arrival ch_clk$i] 0 [get_ports ch_rst_n$i]
}
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
