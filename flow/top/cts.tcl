# Top clock trees and their repair

set flow_dir [file dirname [info script]]
source $flow_dir/read_views.tcl
read_db $::env(RESULTS)/3_5_place_dp.odb
source $flow_dir/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# Left on, they join the macros' tree, which the builder balances apart from the registers. We take them
# off here and hang each on its own tracker's tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off"

# Divided clock source
# The divider flop and its buffer are RVT kit cells of the RTL. Their faster LVT twins take time off the
# source of cfg_clk, whose 420 ps target is tight behind the divider.
foreach {name master} $::env(DIVIDER_CELLS) {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]
}

# Functional trees
# Partitions are sinks at their pins, with the pin-to-register latency of their timing view added, so their
# trunks end early by that much.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Each ch_clk port meets its partition's pin straight across the south edge, and the partition builds its own
# 350 ps behind it. The buffer that the tree builder puts on that wire has to stand in the band, 112 um
# away, so it is taken out again.
set channel_buffers {}
foreach port [get_ports $::env(CHANNEL_CLOCKS)] {
  foreach load [[sta::sta_to_db_net [get_nets -of_objects $port]] getITerms] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend channel_buffers [get_cells [$inst getName]]
    }
  }
}
if {[llength $channel_buffers]} {
  remove_buffers $channel_buffers
}
puts "cts: [llength $channel_buffers] buffers taken off the ch_clk ports"

# scan_clk runs from the west edge to both root muxes and every partition. Its own tree is built in shift
# mode on that net alone, so the functional trees behind the muxes stay as they are.
set_mode shift
set scan_net [sta::sta_to_db_net [get_nets -of_objects [get_ports scan_clk]]]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [list [$scan_net getName]]
set_mode func

# SRAMs back on the register trees
# Each SRAM clock pin joins the net that feeds the leaf buffer nearest to it among those that the tree built
# behind its own clock gate, so the SRAM is clocked one buffer ahead of its neighbors. The early edge gives
# the SRAM's 50 ps hold on every input some room, and its slow read path some time.
proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [input_net $driver]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        if {[[$load getInst] getMaster] ne [$inst getMaster] && [[[$load getInst] getMaster] isSequential]} {
          incr registers
        }
      }
    }
  }
  if {$registers > 0} {
    dict lappend leaves [tree_root [input_net $inst]] $inst
  }
}

foreach entry $sram_clocks {
  lassign $entry pin gate_net
  if {![dict exists $leaves $gate_net]} {
    error "no leaf buffer behind $gate_net for [[$pin getInst] getName]"
  }
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 1e30
  foreach buffer [dict get $leaves $gate_net] {
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [input_net $best]
  $pin connect $feed
  puts "cts: [[$pin getInst] getName] on [$feed getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from [$best getName]"
}

# Constraints again, now with propagated clocks and the port budgets counted from the trees
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
estimate_parasitics -placement
report_clock_latency -scenes func_ss > $::env(REPORTS)/4_cts_latency.rpt

# Forwarded cfg_clk
# The management controller times AXI against cfg_clk_out at its pin, so that pin should see the edge when
# the AXI registers do. Its way from the divider is shorter than the tree's, and buffers ahead of the port
# make up the difference at SS, to within half a buffer.
proc early_late_mean {object scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $object]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $object] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}
set forward_port [get_ports $::env(FORWARD_PORT)]
set target [mean_clock_arrival $::env(FORWARD_CLOCK) func_ss]
set arrival [early_late_mean $forward_port func_ss]
set added 0
set step 0.0
while {$arrival + $step / 2.0 < $target} {
  if {$added == 40} {
    error "[get_full_name $forward_port] reaches only $arrival ps against $target ps after $added buffers"
  }
  insert_buffer -buffer_cell $::env(FORWARD_BUFFER) -net [get_nets -of_objects $forward_port] \
    -buffer_name forward_delay -net_name forward_delay
  estimate_parasitics -placement
  set step [expr {[early_late_mean $forward_port func_ss] - $arrival}]
  set arrival [expr {$arrival + $step}]
  incr added
}
puts "cts: [get_full_name $forward_port] at [format %.1f $arrival] ps with $added buffers,\
  [get_name [get_clocks $::env(FORWARD_CLOCK)]] registers at [format %.1f $target] ps"

# Setup, then hold with a margin, in both modes at both corners
proc cell_area {} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  return $area
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set area_before_hold [cell_area]
set count_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_area [expr {[cell_area] - $area_before_hold}]
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $count_before_hold}] cells,\
  [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / [cell_area]}]] % of the standard-cell area"
detailed_placement
check_placement -verbose

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
write_verilog $::env(RESULTS)/4_cts.v

# Timing after the tree, placement parasitics
estimate_parasitics -placement
set report $::env(REPORTS)/4_cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
}
report_checks -scenes func_ss -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -scenes func_ff -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $report
source $flow_dir/summary.tcl
stage_summary cts
