source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl
source $::env(FLOW_DIR)/common/eco_misses.tcl
source $::env(FLOW_DIR)/common/extract_timing.tcl

define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/9_post_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/chan/modes.tcl
read_mode_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set timing_spef $reports/eco_timing.spef

# Misses on extracted wires, in both modes
remove_fillers
extract_for_timing $rules $timing_spef
lift_scan_constants $eco_constant_ports
set before [eco_misses]
puts "eco: before: $before"

# Repair, with slew and load held to a margin below the limits since sign-off extracts on its own, and
# route the changed nets again
# Setup is repaired only where it misses: on a layout that meets setup, the repair would size every cell
# again for area. Hold is repaired up to its margin, which the earlier stages gave the functional mode alone.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[dict get $before setup] > 0} {
    repair_timing -setup -setup_margin 0
}
repair_hold
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
extract_for_timing $rules $timing_spef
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
read_mode_constraints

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

extract_for_timing $rules $reports/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
