source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl
source $::env(FLOW_DIR)/common/eco_misses.tcl

define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/9_post_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Misses on extracted wires
# test_mode and scan_en are constants here, so repair would pass over their nets, while sign-off holds every
# pin on them to the kit's limits. Their case analysis is lifted for the count and the repair.
remove_fillers
extract_parasitics -ext_model_file $rules
unset_case_analysis [get_ports $eco_constant_ports]
set before [eco_misses]
puts "eco: before: $before"

# Repair, with slew and load held to a margin below the limits since sign-off extracts on its own, and
# route the changed nets again
# Setup and hold are repaired only where they miss: on a layout that meets setup, the repair would size
# every cell again for area.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[dict get $before setup] > 0} {
    repair_timing -setup -setup_margin 0
}
if {[dict get $before hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
extract_parasitics -ext_model_file $rules
set after [eco_misses]
puts "eco: after: $after"
set grown [eco_grown $before $after]
if {[llength $grown]} {
    error "eco: new misses: [join $grown {, }]"
}
dict for {kind count} $after {
    if {$count > 0} {
        puts "eco: left: $count $kind misses"
    }
}
read_sdc $::env(SDC_FUNC)

set fillers {}
foreach flavor {R L} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement
check_antennas -report_file $reports/antenna_eco.rpt

write_db $::env(RESULTS)/10_eco.odb
write_def $::env(RESULTS)/10_eco.def

extract_parasitics -ext_model_file $rules
write_spef $reports/eco.spef
read_spef $reports/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
