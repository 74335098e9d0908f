# Top finishing and its final checks

set flow_dir [file dirname [info script]]
source $flow_dir/read_views.tcl
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/summary.tcl
source $flow_dir/../common/extract_timing.tcl

# Fillers close every row gap. They carry only the rails, so the routed wires stay as they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Checks and parasitics of the final layout
set ::env(ROUTER_CHECK_REPORT) $::env(REPORTS)/6_final_drc.rpt
source $::env(ROUTER_CHECK_HOOK)
puts "finish: $router_markers routing violations, [check_antennas] antenna violations, $wiring_faults wiring faults"
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(RESULTS)/6_final.spef
stage_summary final
set report $::env(REPORTS)/6_final_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Hold buffers against the standard-cell area, which the specification caps at 10%. Hold repair names every
# cell that it adds after the word hold.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "finish: %d hold buffers, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
