source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl

# Both corners: hold is repaired at SS and FF
define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/6_detail_place.odb
read_sdc $::env(SDC_FUNC)
source /opt/signoff/sdc.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Port buffers
# Every input that still meets logic directly gets a buffer at the port, so
# that the top's driver sees one pin (ch_rst_n reaches four reset
# synchronizer flops straight from synthesis). An input whose loads are all
# buffers keeps them, frozen: placement's repair can leave one on a port
# (ch_rst_n in the refresh fix's layout), and the repair below would take it
# out again and leave the port bare.
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -of_objects $port]
    if {[get_name $port] in {ch_clk core_clk scan_clk}} continue
    set bare 0
    set buffers {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} { lappend buffers $cell } else { set bare 1 }
    }
    if {$bare} {
        set name [regsub -all {[^A-Za-z0-9]} [get_name $port] _]
        # Repair would take an unneeded buffer out again
        set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer_$name -net_name port_$name]
        puts "cts: buffer at input [get_name $port]"
    } else {
        foreach cell $buffers { set_dont_touch $cell }
        puts "cts: buffers kept at input [get_name $port]: [llength $buffers]"
    }
}
detailed_placement

# Clock trees
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and
# M6, which have about 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ch_clk insertion
# The PHY's neighbours expect ch_clk at the registers 350 ps after the pin,
# and the tree alone comes out about 100 ps early. Buffers between the port
# and the root mux make up the difference, so the whole tree moves together.
set ::clock_tree_built 1
set port_net [get_nets -of_objects [get_ports ch_clk]]
set added 0
while {[mean_clock_arrival ch_clk SS] < $ch_clk_insertion && $added < 12} {
    set port_net [get_nets -of_objects [get_ports ch_clk]]
    insert_buffer -buffer_cell $ch_clk_delay_buffer -net $port_net \
        -buffer_name ch_clk_insertion_$added -net_name ch_clk_insertion_$added
    incr added
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: ch_clk insertion buffers $added, mean arrival [format %.1f [mean_clock_arrival ch_clk SS]] ps"
puts "cts: core_clk mean arrival [format %.1f [mean_clock_arrival core_clk SS]] ps"

# Constraints again, with port budgets against the built tree
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(RESULTS)/7_cts.odb
write_def $::env(RESULTS)/7_cts.def
