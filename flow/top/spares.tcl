# Spare clusters on the routed top, for metal-only ECOs, timed with the partition's new views

set flow_dir [file dirname [info script]]
source $flow_dir/read_views.tcl
read_db $::env(SPARES_START)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/summary.tcl
source $flow_dir/../common/eco_misses.tcl
source $flow_dir/../common/spares.tcl
source $flow_dir/../common/extract_timing.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy_inputs u_chan*/phy_*

extract_for_timing $rules $::env(RESULTS)/$::env(SPARES_STAGE).timing.spef
set before [eco_misses $phy_inputs]
puts "spares: before: $before"
stage_summary spares_before
global_route -start_incremental

# Logic cells by grid square, and the centre of each unit that release 1.4's change reaches
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {max(1, round([$core dx] / double($dbu) / $pitch_x))}]
set rows [expr {max(1, round([$core dy] / double($dbu) / $pitch_y))}]
set step_x [expr {[$core dx] / double($dbu) / $columns}]
set step_y [expr {[$core dy] / double($dbu) / $rows}]
set occupied {}
foreach unit $::env(SPARE_CFG_UNITS) {
  set unit_sum($unit) {0.0 0.0 0}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set occupied [expr {int(($cx - $x0) / $step_x)}],[expr {int(($cy - $y0) / $step_y)}] 1
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $::env(SPARE_CFG_UNITS) {
    if {[string match $unit/* $name] || [string match $unit.* $name]} {
      lassign $unit_sum($unit) sum_x sum_y count
      set unit_sum($unit) [list [expr {$sum_x + $cx}] [expr {$sum_y + $cy}] [expr {$count + 1}]]
    }
  }
}

# The configuration clusters first, at their units' centres, then one cluster in every grid square that
# holds logic
set ::spare_cells 0
set ::spare_fill_removed 0
spare_free_rows $block
set centres {}
foreach unit $::env(SPARE_CFG_UNITS) {
  lassign $unit_sum($unit) sum_x sum_y count
  if {$count == 0} {
    error "spares: no cell of $unit"
  }
  set centre [spare_cluster $block cfg_$unit $::env(SPARE_CFG_KINDS) [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "spares: cluster cfg_%s at %.1f %.1f for %d cells of %s" $unit {*}$centre $count $unit]
  lappend centres $centre
}
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $occupied $column,$row]} {
      continue
    }
    set x [expr {$x0 + ($column + 0.5) * $step_x}]
    set y [expr {$y0 + ($row + 0.5) * $step_y}]
    lappend centres [spare_cluster $block [format c%03d $cluster] $::env(SPARE_KINDS) $x $y]
    incr cluster
  }
}
lassign [spare_reach $block $centres] reach farthest
puts [format "spares: %d clusters on a %d by %d grid and %d for the configuration, %d cells, %d fillers removed,\
  farthest logic cell %.1f um (%s)" $cluster $columns $rows [llength $::env(SPARE_CFG_UNITS)] $::spare_cells \
  $::spare_fill_removed $reach $farthest]
if {$reach > $::env(SPARE_REACH)} {
  error "spares: $farthest is $reach um from the nearest cluster, over the reach of $::env(SPARE_REACH) um"
}

# Only the tie nets are new, so the router's work is theirs
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/$::env(SPARES_STAGE)_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas]
set ::env(ROUTER_CHECK_REPORT) $::env(REPORTS)/$::env(SPARES_STAGE)_drc.rpt
source $::env(ROUTER_CHECK_HOOK)
puts "spares: $router_markers routing violations, $antennas antenna violations, $wiring_faults wiring faults"
if {$router_markers > 0 || $antennas > 0 || $wiring_faults > 0} {
  error "spares: the routed layout has $router_markers routing violations, $antennas antenna violations\
    and $wiring_faults wiring faults"
}

extract_for_timing $rules $::env(RESULTS)/$::env(SPARES_STAGE).spef
set after [eco_misses $phy_inputs]
puts "spares: after: $after"
set grown [eco_grown $before $after]
if {[llength $grown]} {
  error "spares: new misses: [join $grown {, }]"
}

write_db $::env(RESULTS)/$::env(SPARES_STAGE).odb
write_def $::env(RESULTS)/$::env(SPARES_STAGE).def
write_verilog $::env(RESULTS)/$::env(SPARES_STAGE).v
stage_summary spares

set report $::env(REPORTS)/$::env(SPARES_STAGE)_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
}
