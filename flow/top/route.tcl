# Top routing on M2 to M7

set flow_dir [file dirname [info script]]
source $flow_dir/read_views.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/summary.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Global route, then setup repair on its parasitics and route again where cells moved. Hold is repaired
# after the clock balance (stage 9).
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
stage_summary global_route
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
stage_summary global_route_repaired
write_db $::env(RESULTS)/5_1_global_route.odb
write_def $::env(RESULTS)/5_1_global_route.def

# The kit's technology file has no antenna rules, so this only confirms that none is broken.
puts "route: [check_antennas] antenna violations after global route"

# Detailed route
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
write_db $::env(RESULTS)/5_2_detail_route.odb
write_def $::env(RESULTS)/5_2_detail_route.def

# Repair on extracted parasitics, routing again where it changed anything
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $flow_dir/../common/extract_timing.tcl
extract_for_timing $rules $::env(RESULTS)/5_2_detail_route.timing.spef
stage_summary detail_route
# scan_en is a constant in both modes, so the repairs leave its buffer tree alone, while sign-off still holds
# its slew to the kit's limit. Its case analysis is lifted for the repair on the routed layout, and the
# constraints are read again afterwards.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
}
set_mode func

source $::env(ROUTED_REPAIR_HOOK)
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
extract_for_timing $rules $::env(RESULTS)/5_route.timing.spef
stage_summary routed_repair
set ::env(ROUTER_CHECK_REPORT) $::env(REPORTS)/5_3_route_drc.rpt
source $::env(ROUTER_CHECK_HOOK)
puts "route: $router_markers routing violations, [check_antennas] antenna violations"
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
write_verilog $::env(RESULTS)/5_route.v
