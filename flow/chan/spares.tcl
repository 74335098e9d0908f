source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/chan/back_end.tcl
source $::env(FLOW_DIR)/common/eco_misses.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/extract_timing.tcl

define_corners SS FF
foreach lib $::env(LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner FF $lib }
set_thread_count $::env(THREADS)
read_db $::env(SPARES_START)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/chan/modes.tcl
read_mode_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set timing_spef $reports/spares_timing.spef

extract_for_timing $rules $timing_spef
lift_scan_constants $eco_constant_ports
set before [eco_misses]
puts "spares: before: $before"
global_route -start_incremental

# Clusters on a regular grid over the core
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set columns [expr {max(1, round($width / $pitch_x))}]
set rows [expr {max(1, round($height / $pitch_y))}]
set ::spare_cells 0
set ::spare_fill_removed 0
spare_free_rows $block
set centres {}
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $width / $columns}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $height / $rows}]
    lappend centres [spare_cluster $block [format c%02d $cluster] $::env(SPARE_KINDS) $x $y]
    incr cluster
  }
}
lassign [spare_reach $block $centres] reach farthest
puts [format "spares: %d clusters on a %d by %d grid, %d cells, %d fillers and decaps removed, farthest logic cell %.1f um (%s)" \
  $cluster $columns $rows $::spare_cells $::spare_fill_removed $reach $farthest]
if {$reach > $::env(SPARE_REACH)} {
  error "spares: $farthest is $reach um from the nearest cluster, over the reach of $::env(SPARE_REACH) um"
}

# Only the tie nets are new, so the router's work is theirs
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer

set fillers {}
foreach flavor {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement
set antennas [check_antennas -report_file $reports/antenna_spares.rpt]
set ::env(ROUTER_CHECK_REPORT) $reports/spares_check_drc.rpt
source $::env(ROUTER_CHECK_HOOK)
puts "spares: $router_markers routing violations, $antennas antenna violations, $wiring_faults wiring faults"
if {$router_markers > 0 || $antennas > 0 || $wiring_faults > 0} {
  error "spares: the routed layout has $router_markers routing violations, $antennas antenna violations\
    and $wiring_faults wiring faults"
}

extract_for_timing $rules $timing_spef
set after [eco_misses]
puts "spares: after: $after"
set grown [eco_grown $before $after]
if {[llength $grown]} {
  error "spares: new misses: [join $grown {, }]"
}
read_mode_constraints

write_db $::env(RESULTS)/11_spares.odb
write_def $::env(RESULTS)/11_spares.def
report_worst_slack -max
report_worst_slack -min
