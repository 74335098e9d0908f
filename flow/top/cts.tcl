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

# Clock gates at the root
# Each gate of the top sits beside the root mux, so that the tree it serves is built entirely below it and
# stops with it. Left to the placer, a gate sits among its registers and the trunk out to it runs on in
# power-down. The gates are fixed while the trees are built, since the tree builder would move them back
# among their registers. The divider stays by the AXI slave at the east end: from the root, cfg_clk's tree
# would need a 250 um trunk, and its registers came out at 876 ps against 420.
set mux_box [[sta::sta_to_db_inst [get_cells $::env(ROOT_MUX)]] getBBox]
set root_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set root_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
set root_cells {}
foreach cell [get_cells $::env(ROOT_CELLS)] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  lappend root_cells $inst
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
puts "cts: [llength $root_cells] clock gates moved beside the root mux"

# Early core_clk edge
# The divider and the lockup latches that leave cfg_clk's tree take core_clk ahead of the root delay below,
# from a buffer of their own, so they stay off the tree. Each such latch closes before any cfg_clk register
# launches and opens half a cycle later, well before the partition's registers capture.
set early_pins {}
foreach pin [concat [get_pins $::env(DIVIDER_CLOCK_PIN)] [get_pins -quiet $::env(EARLY_LATCH_CLOCK_PINS)]] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend early_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $early_pins] clock pins kept for the early edge"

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

# Mean of the early and late arrival of a clock's rising edge at a pin
proc early_late_mean {object scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $object]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $object] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Root delay
# The trees reach the registers of both levels about 200 ps short of the 595 ps insertion that the
# neighbours assume, and cfg_clk's registers short of 420 ps. LVT buffers behind each clock's root make up
# the difference, at SS and to within half a buffer; the derivation is in the implementation document.
# The mean is taken over at most 200 registers of the clock, partitions and SRAMs aside, since timing each
# of core_clk's 8,800 clock pins in every round takes minutes.
proc sampled_arrival {clock scene} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set stride [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $stride} {
    set total [expr {$total + [early_late_mean [lindex $pins $i] $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc delay_root {root_pin clock target} {
  global root_x root_y dbu
  set name [get_full_name [get_nets -of_objects $root_pin]]
  set arrival [sampled_arrival $clock func_ss]
  set added 0
  set step 0.0
  while {$arrival + $step / 2.0 < $target} {
    if {$added == 40} {
      error "$clock reaches its registers at $arrival ps against $target ps after $added buffers"
    }
    insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -net [get_nets $name] \
      -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
      -buffer_name root_delay -net_name root_delay
    estimate_parasitics -placement
    set step [expr {[sampled_arrival $clock func_ss] - $arrival}]
    set arrival [expr {$arrival + $step}]
    incr added
  }
  puts "cts: root delay of $added buffers, $clock registers at [format %.1f $arrival] ps against $target ps"
}

set root_pin [get_pins $::env(ROOT_MUX)/$::env(ROOT_MUX_OUTPUT)]
delay_root $root_pin $::env(CORE_CLOCK) $::env(CORE_INSERTION)

set early_net [odb::dbNet_create $block core_clk_early]
set early_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(EARLY_BUFFER)] core_clk_early_buffer]
[$early_buffer findITerm A] connect [sta::sta_to_db_net [get_nets -of_objects $root_pin]]
[$early_buffer findITerm Y] connect $early_net
$early_buffer setLocation $root_x $root_y
$early_buffer setPlacementStatus PLACED
foreach iterm $early_pins {
  $iterm connect $early_net
}
foreach inst $root_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement

# The divider and those latches stand at the east end, about 300 um from the root, so the early edge gets a
# buffered tree of its own, of the strongest buffers, since its delay comes straight off cfg_clk's 420 ps.
# Unbuffered, that wire alone took 198 ps, and with the tree's usual buffers 177 ps.
clock_tree_synthesis -buf_list $::env(EARLY_TREE_BUFFERS) -root_buf [lindex $::env(EARLY_TREE_BUFFERS) end] \
  -clk_nets [list [$early_net getName]]
estimate_parasitics -placement
delay_root [get_pins $::env(CFG_ROOT)] $::env(FORWARD_CLOCK) $::env(CFG_INSERTION)

# scan_clk across levels
# In shift, the top's registers take scan_clk through the core mux, the root delay and the core_clk tree,
# while each partition takes it at its own scan_clk pin. The tree above gives the partitions' pins no
# latency, so their registers came out up to 419 ps ahead of the top's, and the lockup latch behind each
# partition, clocked from the top's tree, missed hold. Buffers at each partition's scan_clk pin bring its
# registers to the top's mean, counting the partition's own pin-to-register latency of core_clk, since both
# clocks enter the partition's tree at its root mux.
set_mode shift
set chan_latency ""
set stream [open $::env(CHAN_CLOCK_LATENCY)]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "SS" && [lindex $line 1] eq $::env(CORE_CLOCK)} {
    set chan_latency [lindex $line 2]
  }
}
close $stream
if {$chan_latency eq ""} {
  error "no SS $::env(CORE_CLOCK) latency in $::env(CHAN_CLOCK_LATENCY)"
}
set target [sampled_arrival $::env(SCAN_CLOCK) shift_ss]
foreach pin [get_pins $::env(CHAN_SCAN_CLOCK_PINS)] {
  set name [get_full_name $pin]
  set arrival [expr {[early_late_mean $pin shift_ss] + $chan_latency}]
  set added 0
  set step 0.0
  while {$arrival + $step / 2.0 < $target} {
    if {$added == 40} {
      error "$name reaches its registers at $arrival ps against $target ps after $added buffers"
    }
    insert_buffer -buffer_cell $::env(SCAN_DELAY_BUFFER) -load_pins [get_pins $name] \
      -buffer_name scan_delay -net_name scan_delay
    estimate_parasitics -placement
    set step [expr {[early_late_mean [get_pins $name] shift_ss] + $chan_latency - $arrival}]
    set arrival [expr {$arrival + $step}]
    incr added
  }
  puts "cts: $name with $added buffers, registers at [format %.1f $arrival] ps against the top's [format %.1f $target] ps"
}
set_mode func
detailed_placement

# Leaf balance
# The trees below the gates at the root came out about 130 ps later than the registers on the free clock
# (clock check of the first layout with root gates: 523.6 to 652.5 ps). Each leaf buffer whose registers
# arrive more than LEAF_SPREAD ps ahead of the latest leaf gets delay buffers at its input until it is
# within that spread.
set leaf_pins {}
foreach pin [all_registers -rise_clock $::env(CORE_CLOCK) -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [get_full_name $pin]
  if {[[$inst getMaster] isBlock] || [string match $::env(EARLY_LATCH_CLOCK_PINS) $name]
      || [string match $::env(DIVIDER_CLOCK_PIN) $name]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaf_pins [[$driver getInst] getName] $pin
  }
}
proc leaf_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin [lrange $pins 0 3] {
    set total [expr {$total + [early_late_mean $pin func_ss]}]
    incr count
  }
  return [expr {$total / $count}]
}
set leaf_times {}
dict for {leaf pins} $leaf_pins {
  dict set leaf_times $leaf [leaf_arrival $pins]
}
set latest [tcl::mathfunc::max {*}[dict values $leaf_times]]
set floor [expr {$latest - $::env(LEAF_SPREAD)}]
set padded 0
set pads 0
dict for {leaf arrival} $leaf_times {
  if {$arrival >= $floor} {
    continue
  }
  set input [get_pins [string map {\\ {}} $leaf]/A]
  set step 0.0
  set added 0
  while {$arrival + $step / 2.0 < $floor && $added < 12} {
    insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins $input -buffer_name leaf_delay -net_name leaf_delay
    estimate_parasitics -placement
    set now [leaf_arrival [dict get $leaf_pins $leaf]]
    set step [expr {$now - $arrival}]
    set arrival $now
    incr added
  }
  incr padded
  incr pads $added
}
puts "cts: $pads buffers ahead of $padded of [dict size $leaf_times] leaves, latest leaf at [format %.1f $latest] ps,\
  core_clk registers at [format %.1f [sampled_arrival $::env(CORE_CLOCK) func_ss]] ps"

# SRAM lead
# An SRAM hung on the net above its nearest leaf can still come late where that net's driver stands far
# off. Such an SRAM moves one level further up the tree, until it is at least SRAM_LEAD ps ahead of its
# tracker's registers or stands on the net of the tree's root.
foreach entry $sram_clocks {
  set pin [lindex $entry 0]
  set inst_name [[$pin getInst] getName]
  set tracker [lindex [split [string map {\\ {}} $inst_name] /] 0]
  set own {}
  dict for {leaf pins} $leaf_pins {
    foreach register $pins {
      if {[string match "$tracker/*" [get_full_name $register]]} {
        lappend own $register
      }
    }
  }
  set own_mean [leaf_arrival [lrange $own 0 3]]
  set pin_name "[string map {\\ {}} $inst_name]/[[$pin getMTerm] getName]"
  set best_net [$pin getNet]
  set best_lead [expr {$own_mean - [early_late_mean [get_pins $pin_name] func_ss]}]
  set lead $best_lead
  for {set level 0} {$level < 3 && $lead < $::env(SRAM_LEAD)} {incr level} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set up [input_net [$driver getInst]]
    $pin disconnect
    $pin connect $up
    estimate_parasitics -placement
    set lead [expr {$own_mean - [early_late_mean [get_pins $pin_name] func_ss]}]
    if {$lead > $best_lead} {
      set best_net $up
      set best_lead $lead
    }
  }
  # A net further up can stand so far off that its wire makes the SRAM later still; keep the best level.
  if {[$pin getNet] ne $best_net} {
    $pin disconnect
    $pin connect $best_net
    estimate_parasitics -placement
  }
  puts "cts: $inst_name [format %.1f $best_lead] ps ahead of its tracker's registers"
}
detailed_placement
estimate_parasitics -placement

# Forwarded cfg_clk
# The management controller times AXI against cfg_clk_out at its pin, so that pin should see the edge when
# the AXI registers do. Its way from the divider is shorter than the tree's, and buffers ahead of the port
# make up the difference at SS, to within half a buffer.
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

# Setup in both modes at both corners. Hold waits for the routed, balanced trees (stage 9). On these
# placement estimates the trees reach the top's registers at 350 to 470 ps at FF, against 240 to 280 ps once
# routed and balanced, and not by the same amount everywhere: the slot output registers stood 113 ps ahead
# of the port budgets' reference register here and 44 ps ahead at the end. Hold repair here and at global
# route put 9,758 buffers in, five of them (92 ps) on the slot output tsv_slot0[0], which ended with 100 ps
# of hold slack (run r14_layout).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
