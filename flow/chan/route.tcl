source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl

define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
# Clock nets stay off M2 and M3, where the pin access of the rows crowds them.
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set reports $::env(RESULTS)/reports
file mkdir $reports

# Global route
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
check_antennas -report_file $reports/antenna_global.rpt

# Fillers ahead of the detailed route, so that decaps see the wires. Rows
# take the flavour of their neighbours, so both flavours in use are offered.
set fillers {}
foreach flavor {R L} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_antennas -report_file $reports/antenna.rpt

write_db $::env(RESULTS)/8_route.odb
write_def $::env(RESULTS)/8_route.def
