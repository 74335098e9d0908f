# core_clk balance on the routed top
#
# One arrival window for every core_clk sink of the top (registers and SRAM clock pins), placed against the
# partitions' registers and read at SS on the routed layout's extracted parasitics. Late subtrees lose a
# delay buffer that the tree builder or an earlier round put ahead of them, or delay where a clock buffer
# drives more than it can (the next larger buffer). Early subtrees gain delay at the input of the highest
# buffer whose whole subtree is early and which has no clock gate and no partition below it: that buffer is
# always below a gate or on the free tree below the root, never ahead of a gate, so power-down still stops
# each gated tree. cfg_clk's leaf buffers are sized to narrow its spread, and each SRAM clock pin is brought
# to its tracker's registers. The changed cells are legalized, their nets routed again and the layout
# extracted, and the next round reads the result. The next stage times all four scenes and mends what the
# balance moved. The window is derived in the implementation document.

set flow_dir [file dirname [info script]]
source $flow_dir/clock_trees.tcl
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)
foreach lib [concat $::env(LIBS) $::env(SRAM_LIB) $::env(CHAN_LIB)] {
  read_liberty $lib
}
read_db $::env(BALANCE_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage $::env(BALANCE_STAGE)
set window $::env(BALANCE_WINDOW)
set report [open $::env(REPORTS)/${stage}_moves.tsv w]
puts $report "round\taction\tcell\tdetail"

# Extracted wires for the timer
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS)/$::stage.timing.spef
  read_spef $::env(RESULTS)/$::stage.timing.spef
}

remove_fillers
extract_for_timing

# Sinks and the trees above them
# A sink's arrival is the midpoint of its early and late arrival, which takes out the derates, as the clock
# check reads it. Every buffer above a register collects the register's arrival, so that each subtree's
# earliest and latest register are known. SRAM pins are kept apart, for their own step.
set sinks [core_sinks]
proc measure {} {
  global sinks subtree sink_mid parent
  set subtree {}
  set sink_mid {}
  set parent {}
  foreach sink $sinks {
    lassign $sink kind name iterm
    set mid [pin_mid $name]
    dict set sink_mid $name $mid
    if {$kind ne "register"} {
      continue
    }
    set inst [net_driver [$iterm getNet]]
    while {$inst ne "NULL" && [tree_cell $inst]} {
      dict lappend subtree [$inst getName] $mid
      set input [input_iterm $inst]
      set up [expr {$input eq "NULL" ? "NULL" : [net_driver [$input getNet]]}]
      dict set parent [$inst getName] [expr {$up eq "NULL" ? "" : [$up getName]}]
      set inst $up
    }
  }
}

proc low_high {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc spread {kind} {
  global sinks sink_mid
  set values {}
  foreach sink $sinks {
    if {[lindex $sink 0] eq $kind} {
      lappend values [dict get $sink_mid [lindex $sink 1]]
    }
  }
  return [low_high $values]
}

proc say_spread {label} {
  lassign [spread register] low high
  lassign [spread macro] macro_low macro_high
  set all_low [expr {min($low, $macro_low)}]
  set all_high [expr {max($high, $macro_high)}]
  puts [format "balance: %s: registers %.1f to %.1f ps (%.1f), SRAM clock pins %.1f to %.1f ps, all sinks %.1f" \
    $label $low $high [expr {$high - $low}] $macro_low $macro_high [expr {$all_high - $all_low}]]
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

# A buffer's own stage: arrival at its output less that at its input
proc stage_delay {name} {
  return [expr {[pin_mid [clean $name]/Y] - [pin_mid [clean $name]/A]}]
}

# Whether a clock gate, a partition or a cell that no register stands behind lies below a buffer
proc blocked_below {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} {
        continue
      }
      set master [$cell getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 1
      }
      if {[tree_cell $cell] && [blocked_below $cell]} {
        return 1
      }
    }
  }
  return 0
}

proc depth_of {name} {
  global parent
  set depth 0
  while {[dict exists $parent $name] && [dict get $parent $name] ne ""} {
    set name [dict get $parent $name]
    incr depth
  }
  return $depth
}

# Cells changed by the balance, which are legalized, and nets whose wiring is redone
set changed_cells {}
set changed_nets {}
proc touch {inst} {
  global changed_cells changed_nets
  dict set changed_cells [$inst getName] 1
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$term getNet]
    }
  }
}

# Delay buffer at a pin, placed at the pin. Returns the new cell.
proc pad_pin {pin_name} {
  global block dbu
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no place for the pin $pin_name"
  }
  set pad [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name balance_delay -net_name balance_delay]
  set pad [$::block findInst [get_full_name $pad]]
  touch $pad
  return $pad
}

# Takes a delay buffer out of the tree: its loads move to its input net, and that net is routed again.
proc remove_delay {inst} {
  global changed_cells changed_nets
  set input_net [[input_iterm $inst] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input_net
    }
  }
  set changed_nets [lsearch -all -inline -exact -not $changed_nets $output_net]
  lappend changed_nets $input_net
  dict set changed_cells [$inst getName] 1
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# cfg_clk's leaf buffers with their registers
proc cfg_leaves {} {
  set leaves {}
  foreach pin [all_registers -rise_clock $::env(CFG_CLOCK) -edge_triggered -clock_pins] {
    set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne "NULL" && [tree_cell $leaf]} {
      dict lappend leaves [$leaf getName] [get_full_name $pin]
    }
  }
  return $leaves
}

proc cfg_spread {pins} {
  lassign [low_high [lmap pin $pins {pin_mid $pin $::env(CFG_CLOCK)}]] low high
  return [list $low $high [expr {$high - $low}]]
}

# One target
# The top's sinks aim at the partitions' registers, so that both sides of each partition port see nearly
# the same edge: BALANCE_TARGET ps at SS, placed against the eight copies' registers in flat timing (derived
# in the implementation document), within BALANCE_WINDOW ps centred on it. The balance touches no buffer with a
# partition below it, so each round checks that the partitions' clock pins have not moved from the start.
# The target must itself lie within the specification's tolerance of the 595 ps insertion.
if {abs($::env(BALANCE_TARGET) - $::env(CORE_INSERTION)) > $::env(INSERTION_TOLERANCE)} {
  error "the target $::env(BALANCE_TARGET) ps lies over $::env(INSERTION_TOLERANCE) ps from the insertion $::env(CORE_INSERTION) ps"
}
proc partition_pins {} {
  set values {}
  foreach pin [get_pins $::env(CHAN_CORE_CLOCK_PINS)] {
    lappend values [format %.1f [pin_mid [get_full_name $pin]]]
  }
  if {[llength $values] != $::env(CHAN_COPIES)} {
    error "[llength $values] partition clock pins found, $::env(CHAN_COPIES) expected"
  }
  return $values
}
set start_pins [partition_pins]
proc target {} {
  set pins [partition_pins]
  foreach now $pins was $::start_pins {
    if {abs($now - $was) > $::env(BALANCE_PIN_TOLERANCE)} {
      error "a partition clock pin moved from $was ps to $now ps"
    }
  }
  puts "balance: partition clock pins at [join $pins {, }] ps"
  return $::env(BALANCE_TARGET)
}

set next_size {}
foreach {from to} $::env(BALANCE_SIZES) {
  dict set next_size $from $to
}

measure
say_spread "start"
set resized 0
set pads 0
set taken_out 0
set cfg_resized 0
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set changed_cells {}
  set changed_nets {}
  global_route -start_incremental

  set centre [target]
  set top_edge [expr {$centre + $window / 2.0}]
  set floor [expr {$centre - $window / 2.0}]
  puts [format "balance: round %d window %.1f to %.1f ps" $round $floor $top_edge]

  # Lockup latches behind the partitions (review row 24)
  # A latch that takes a partition's scan output is moved from its leaf of the free tree to the net on that
  # partition's core_clk pin, ahead of the partition's registers in both modes, so that its hold no longer
  # rests on the leaf's arrival, which the balance moves. Both nets are core_clk through buffers alone.
  if {$round == 1} {
    set rehung 0
    set latches {}
    foreach inst [$block getInsts] {
      if {![string match $::env(LOCKUP_MASTERS) [[$inst getMaster] getName]]} {
        continue
      }
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      while {$driver ne "NULL" && [tree_cell [$driver getInst]]} {
        set driver [[[input_iterm [$driver getInst]] getNet] getFirstOutput]
      }
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set pin_net [[[$driver getInst] findITerm $::env(CHAN_CLOCK_PIN)] getNet]
      set clock [$inst findITerm $::env(LOCKUP_CLOCK_PIN)]
      if {[$clock getNet] eq $pin_net} {
        continue
      }
      lappend changed_nets [$clock getNet]
      set from [[$clock getNet] getName]
      $clock disconnect
      $clock connect $pin_net
      touch $inst
      dict lappend latches [$pin_net getName] "[clean [$inst getName]]/$::env(LOCKUP_CLOCK_PIN)"
      puts $report "$round\tlatch\t[$inst getName]\tfrom $from to [$pin_net getName] ([[$driver getInst] getName])"
      incr rehung
    }
    # One buffer takes each partition's latches off its pin net, so that the pin's own load barely changes
    dict for {net pins} $latches {
      set names [lmap pin $pins {get_full_name [get_pins $pin]}]
      set buffer [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins [get_pins $names] \
        -buffer_name lockup_clock -net_name lockup_clock]
      touch [$block findInst [get_full_name $buffer]]
    }
    puts "balance: $rehung lockup latches behind the partitions moved to their partitions' core_clk pin nets,\
      behind [dict size $latches] buffers"
  }

  # Late subtrees behind a delay buffer of the tree builder or of an earlier round: the highest such buffer
  # comes out where its whole subtree stays above the floor without it. Its stage is the most that the subtree
  # gains, since the input net takes on the buffer's loads.
  set removed {}
  set late_delays {}
  dict for {name mids} $subtree {
    if {[regexp $::env(BALANCE_DELAY_NAMES) $name]} {
      lappend late_delays [list [depth_of $name] $name]
    }
  }
  foreach entry [lsort -integer -index 0 $late_delays] {
    set name [lindex $entry 1]
    lassign [low_high [dict get $subtree $name]] sub_low sub_high
    if {$sub_high <= $top_edge} {
      continue
    }
    set ancestor [dict get $parent $name]
    set nested 0
    while {$ancestor ne ""} {
      if {[dict exists $removed $ancestor]} {
        set nested 1
      }
      set ancestor [expr {[dict exists $parent $ancestor] ? [dict get $parent $ancestor] : ""}]
    }
    set delay [stage_delay $name]
    if {$nested || $sub_low - $delay < $floor} {
      continue
    }
    dict set removed $name [list $delay $sub_low $sub_high]
  }
  dict for {name detail} $removed {
    lassign $detail delay sub_low sub_high
    remove_delay [$block findInst $name]
    puts $report [format "%d\tremove\t%s\tstage %.1f ps, subtree %.1f to %.1f ps" $round $name $delay $sub_low $sub_high]
    incr taken_out
  }
  if {[dict size $removed]} {
    measure
  }

  # Late subtrees: heavy stages on the way to registers beyond the window
  set candidates {}
  dict for {name mids} $subtree {
    lassign [low_high $mids] sub_low sub_high
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$sub_high <= $top_edge || ![dict exists $next_size $master]} {
      continue
    }
    set delay [stage_delay $name]
    if {$delay > $::env(BALANCE_HEAVY_STAGE)} {
      lappend candidates [list $inst [dict get $next_size $master] $delay]
    }
  }
  foreach candidate $candidates {
    lassign $candidate inst master delay
    puts $report [format "%d\tresize\t%s\t%s to %s, stage %.1f ps" $round [$inst getName] [[$inst getMaster] getName] $master $delay]
    $inst swapMaster [[ord::get_db] findMaster $master]
    touch $inst
    incr resized
  }
  if {[llength $candidates]} {
    measure
  }
  say_spread "round $round, $resized buffers resized so far"

  # Early subtrees, from the top of each tree down
  set by_depth {}
  dict for {name mids} $subtree {
    dict lappend by_depth [depth_of $name] $name
  }
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set padded_here 0
    foreach name [dict get $by_depth $depth] {
      lassign [low_high [dict get $subtree $name]] sub_low sub_high
      set inst [$block findInst $name]
      if {$sub_low >= $floor || [blocked_below $inst]} {
        continue
      }
      # The subtree moves as one: its input's arrival tells by how much.
      set input "[clean $name]/A"
      set step $::env(BALANCE_STEP)
      set added 0
      while {$sub_low < $floor && $sub_high + $step <= $top_edge && $added < $::env(BALANCE_MAX_PADS)} {
        set before [pin_mid $input]
        pad_pin $input
        set step [expr {[pin_mid $input] - $before}]
        set sub_low [expr {$sub_low + $step}]
        set sub_high [expr {$sub_high + $step}]
        incr added
      }
      if {$added} {
        puts $report [format "%d\tpad\t%s\t%d buffers, subtree now %.1f to %.1f ps" $round $name $added $sub_low $sub_high]
        incr pads $added
        incr padded_here
      }
    }
    if {$padded_here} {
      measure
    }
  }
  say_spread "round $round, $pads delay buffers so far"

  # cfg_clk leaves: each leaf buffer in turn takes the size from BALANCE_CFG_SIZES that gives the narrowest
  # spread over all cfg_clk registers, if it narrows it by more than BALANCE_CFG_GAIN ps. The leaves hang from
  # one buffer and differ only by their wires and loads, by up to 10 ps, less than any delay buffer adds.
  set cfg_changed 0
  set leaves [cfg_leaves]
  set cfg_pins [concat {*}[dict values $leaves]]
  set spread_now [lindex [cfg_spread $cfg_pins] 2]
  puts [format "balance: round %d, cfg_clk registers over %.1f ps" $round $spread_now]
  for {set pass 0} {$pass < 3} {incr pass} {
    set narrowed 0
    foreach name [dict keys $leaves] {
      set inst [$block findInst $name]
      set was [[$inst getMaster] getName]
      set best $was
      set best_spread $spread_now
      foreach size $::env(BALANCE_CFG_SIZES) {
        if {$size eq $was} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        set spread [lindex [cfg_spread $cfg_pins] 2]
        if {$spread < $best_spread - $::env(BALANCE_CFG_GAIN)} {
          set best $size
          set best_spread $spread
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $was} {
        if {![dict exists $changed_cells $name]} {
          incr cfg_changed
        }
        touch $inst
        incr cfg_resized
        puts $report [format "%d\tcfg\t%s\t%s to %s, cfg_clk registers over %.1f ps" $round $name $was $best \
          $best_spread]
        set spread_now $best_spread
        set narrowed 1
      }
    }
    if {$narrowed} {
      continue
    }
    # No single leaf narrows it: each pair of leaves tries every pair of sizes
    set names [dict keys $leaves]
    set best_pair {}
    set best_spread $spread_now
    foreach first $names {
      foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
        set first_inst [$block findInst $first]
        set second_inst [$block findInst $second]
        set first_was [[$first_inst getMaster] getName]
        set second_was [[$second_inst getMaster] getName]
        foreach first_size $::env(BALANCE_CFG_SIZES) {
          foreach second_size $::env(BALANCE_CFG_SIZES) {
            $first_inst swapMaster [[ord::get_db] findMaster $first_size]
            $second_inst swapMaster [[ord::get_db] findMaster $second_size]
            set spread [lindex [cfg_spread $cfg_pins] 2]
            if {$spread < $best_spread - $::env(BALANCE_CFG_GAIN)} {
              set best_pair [list $first $first_size $second $second_size]
              set best_spread $spread
            }
          }
        }
        $first_inst swapMaster [[ord::get_db] findMaster $first_was]
        $second_inst swapMaster [[ord::get_db] findMaster $second_was]
      }
    }
    if {![llength $best_pair]} {
      break
    }
    foreach {name size} $best_pair {
      set inst [$block findInst $name]
      set was [[$inst getMaster] getName]
      if {$size eq $was} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $size]
      if {![dict exists $changed_cells $name]} {
        incr cfg_changed
      }
      touch $inst
      incr cfg_resized
      puts $report [format "%d\tcfg\t%s\t%s to %s with another leaf, cfg_clk registers over %.1f ps" $round $name \
        $was $size $best_spread]
    }
    set spread_now $best_spread
  }
  lassign [cfg_spread $cfg_pins] cfg_low cfg_high cfg_width
  puts [format "balance: round %d, cfg_clk registers %.1f to %.1f ps (%.1f)" $round $cfg_low $cfg_high $cfg_width]

  # SRAM clock pins: each to its tracker's registers less BALANCE_SRAM_LEAD ps, within the window, once
  # the registers have stopped moving. Padded in the same round as the registers' trees, on arrivals taken
  # before those trees were routed again, the pins of u_track14 and u_track15 came out 29 and 35 ps behind
  # their registers and the top's sinks spread over 89.4 ps (run r15_layout); a pad cannot be taken back.
  # A pin ahead of the window's floor is padded until it reaches it. The last round pads them in any case.
  # A pin is padded no further than the window's centre: registers beyond the window are often late because
  # of the SRAM pin's own wire on their leaf net, and come in once the pad takes it off (u_track3 in run
  # rel16: its registers from 686.0 to 609.8 ps, its pin left at 658.6 ps).
  set trees_moved [expr {$round < $::env(BALANCE_ROUNDS) ? [dict size $changed_cells] - $cfg_changed : 0}]
  if {$trees_moved} {
    puts $report "$round	sram	-	SRAM clock pins wait: $trees_moved cells of the trees changed in this round"
  }
  foreach sink $sinks {
    lassign $sink kind name iterm
    if {$kind ne "macro" || $trees_moved} {
      continue
    }
    regexp {^(u_track\d+)/} $name -> tracker
    set own {}
    dict for {pin mid} $sink_mid {
      if {[string match "$tracker/*" $pin] && $pin ne $name} {
        lappend own $mid
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set goal [expr {max($floor, min($centre, $mean - $::env(BALANCE_SRAM_LEAD)))}]
    set arrival [dict get $sink_mid $name]
    set step $::env(BALANCE_STEP)
    set added 0
    while {($arrival < $floor || $arrival + $step / 2.0 < $goal) && $added < $::env(BALANCE_MAX_PADS)} {
      pad_pin $name
      set now [pin_mid $name]
      set step [expr {$now - $arrival}]
      set arrival $now
      incr added
    }
    puts $report [format "%d\tsram\t%s\t%d buffers, %.1f ps against registers %.1f ps, goal %.1f ps" \
      $round $name $added $arrival $mean $goal]
    incr pads $added
  }

  if {![dict size $changed_cells]} {
    puts "balance: round $round changes nothing"
    global_route -end_incremental
    break
  }

  # Legalize the changed cells alone, route their nets again and extract
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets [lsort -unique $changed_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/${stage}_route_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
  set ::env(ROUTER_CHECK_REPORT) $::env(REPORTS)/${stage}_drc_$round.rpt
  source $::env(ROUTER_CHECK_HOOK)
  puts "balance: round $round: $router_markers routing violations, $wiring_faults wiring faults"
  if {$router_markers > 0 || $wiring_faults > 0} {
    error "balance: the routed layout has $router_markers routing violations and $wiring_faults wiring faults"
  }
  extract_for_timing
  measure
  say_spread "round $round routed ([dict size $changed_cells] cells, [llength $nets] nets)"
}
close $report

# The next stage places the fillers again and checks the routing.
write_db $::env(RESULTS)/$stage.odb
write_def $::env(RESULTS)/$stage.def
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS)/$stage.spef
puts "balance: $resized buffers resized, $pads delay buffers added, $taken_out delay buffers taken out,\
  $cfg_resized cfg_clk leaves resized"
