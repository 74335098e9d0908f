# ECO on the routed top: what routing and its repair left, or what new views of the partition show, mended
# on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/read_views.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/summary.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The PHY feed-throughs' hold is counted apart, because it is judged against the partition's view with no
# cell of the top on the wire.
source $flow_dir/../common/eco_misses.tcl
source $flow_dir/../common/extract_timing.tcl
set phy_inputs u_chan*/phy_*
set timing_spef $::env(RESULTS)/$::env(ECO_STAGE).timing.spef

# test_mode and scan_en are constants in both modes, so repair leaves their buffer trees alone, while
# sign-off still holds every pin on them to the kit's slew limit. Their case analysis is lifted for the
# count and the repair, and the constraints are read again at the end.
proc lift_scan_constants {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(ECO_CONSTANT_PORTS)]
  }
  set_mode func
}

remove_fillers
extract_for_timing $rules $timing_spef
lift_scan_constants
set before [eco_misses $phy_inputs]
puts "eco: before: $before"
stage_summary eco_before

# Repair on the global routes of the routed layout, then route the changed nets again. Sign-off extracts on
# its own and read two test_mode pins 7% over the slew limit where our extraction read them under it, so slew
# and load are repaired with a margin. Setup is repaired where the worst path is under the routed repair's
# margin, which the clock balance and the hold buffers draw on, and hold only where it misses: on a layout
# that meets its margin, the repair would size every cell again for area.
set slew_margin $::env(ECO_SLEW_MARGIN)
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer, an inverter or a register at every port that switches. The top's data ports got theirs from
# hold repair, which left axi_bready and axi_rready on a logic gate once cfg_clk moved, so every data port
# that meets logic directly gets a buffer here. Ports that meet only a partition pin (the PHY feed-throughs
# and the channel resets) are left as they are, since the partition buffers them inside.
proc buffer_cell {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(BUF|HB|INV)} [$master getName]] || [$master isSequential]}]
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![buffer_cell $iterm]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![buffer_cell $iterm]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [$bterm getName]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_buffer
    lappend port_buffers $name
  }
}
foreach name $port_buffers {
  set_dont_touch [get_nets -of_objects [get_ports $name]]
}
puts "eco: [llength $port_buffers] port buffers: $port_buffers"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {[sta::worst_slack_cmd max] * 1e12 < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
# Hold is repaired once, after the clock balance (ECO_HOLD 1): the balance moves whole subtrees, so hold
# buffers placed before it would pad paths for skew that the balanced trees no longer have.
if {$::env(ECO_HOLD) && [dict get $before hold] > 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/$::env(ECO_STAGE)_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
extract_for_timing $rules $timing_spef
set after [eco_misses $phy_inputs]
puts "eco: after: $after"

# The buffers that repair_design puts on nets into and over the partitions can cost a long path its setup,
# which shows only once those nets are routed and extracted. Such misses get one more round of setup repair.
if {[dict get $after setup] > 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/$::env(ECO_STAGE)_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
  extract_for_timing $rules $timing_spef
  set after [eco_misses $phy_inputs]
  puts "eco: after the setup round: $after"
}

# The stage fails on any kind that grew, hold aside where it repairs none. What it could not mend is left
# in the report and the log.
set grown [eco_grown $before $after]
if {!$::env(ECO_HOLD)} {
  set grown [lsearch -all -inline -not $grown "hold *"]
}
if {[llength $grown]} {
  error "eco: new misses: [join $grown {, }]"
}
dict for {kind count} $after {
  if {$kind ne "hold_apart" && $count > 0} {
    puts "eco: left: $count $kind misses"
  }
}

read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set ::env(ROUTER_CHECK_REPORT) $::env(REPORTS)/$::env(ECO_STAGE)_drc.rpt
source $::env(ROUTER_CHECK_HOOK)
puts "eco: $router_markers routing violations, [check_antennas] antenna violations, $wiring_faults wiring faults"
if {$router_markers > 0 || $wiring_faults > 0} {
  error "eco: the routed layout has $router_markers routing violations and $wiring_faults wiring faults"
}

write_db $::env(RESULTS)/$::env(ECO_STAGE).odb
write_def $::env(RESULTS)/$::env(ECO_STAGE).def
write_verilog $::env(RESULTS)/$::env(ECO_STAGE).v
extract_for_timing $rules $::env(RESULTS)/$::env(ECO_STAGE).spef
stage_summary eco

set report $::env(REPORTS)/$::env(ECO_STAGE)_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
}
lift_scan_constants
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
