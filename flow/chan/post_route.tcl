source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl

define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Hold on extracted wires
# The estimates of the route stage miss the spread between the gated
# branches of core_clk by up to 40 ps, so hold is repaired again here on
# extracted parasitics, and the new buffers are routed incrementally.
extract_parasitics -ext_model_file $rules
write_spef $reports/post_route_before.spef
read_spef $reports/post_route_before.spef
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
repair_hold
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/post_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer

set fillers {}
foreach flavor {R L} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement
check_antennas -report_file $reports/antenna_post_route.rpt

write_db $::env(RESULTS)/9_post_route.odb
write_def $::env(RESULTS)/9_post_route.def

extract_parasitics -ext_model_file $rules
write_spef $reports/post_route_after.spef
read_spef $reports/post_route_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
