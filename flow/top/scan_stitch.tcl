# Scan chains of the top, stitched by location after the first global placement
#
# Chain k runs from scan_in[k] on the west edge through the top's flops of chain k from west to east, then
# back through chain k of u_chan7 down to u_chan0, and ends at scan_out[k] beside where it began. A
# negative-level latch sits wherever the chain leaves one clock tree for another.

set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set lockups 0
set net_count 0

# Root of the clock tree that drives a pin: buffers, inverters and clock gates are followed back to the
# net that a port, a clock mux or the divider drives.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && ![$master isSequential] && ![$master isBlock]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$net getName]
    }
  }
  error "clock of [[$iterm getInst] getName] loops"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc net_of {iterm} {
  global block net_count
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_$net_count"]
    incr net_count
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes a pin off the net that the netlist gave it, and drops that net once nothing is left on it
proc release_pin {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return
  }
  $pin disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Lockup latch between a driving net and the next element, clocked by the given clock net
proc add_lockup {chain from_net clock_net location {kind ""}} {
  global block lockup_master lockups net_count
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${kind}${chain}_$lockups"]
  incr lockups
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block "scan_net_$net_count"]
  incr net_count
  [$latch findITerm Q] connect $out
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return [list $out $latch]
}

# Scan flops of the top and their trees
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set location [center_of [$inst findITerm CLK]]
  dict lappend flops $root [list $inst {*}$location]
}

# A first synchronizer stage is a flop whose data comes straight from a flop of another tree.
# Such a flop may never end a segment, because its output would then feed a latch or a port.
proc first_stage {inst tree_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set source [[$iterm getInst] getName]
      if {[dict exists $tree_of $source] && [dict get $tree_of $source] ne [dict get $tree_of [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}
set tree_of {}
dict for {root members} $flops {
  foreach member $members {
    dict set tree_of [[lindex $member 0] getName] $root
  }
}

# Chain order
# Each tree's flops are cut by height into eight stripes of equal count, one per chain, and a stripe runs
# from west to east. The largest tree, core_clk, goes first from the west edge where scan_in is, and the
# AXI slave's cfg_clk tree at the east end last, next to u_chan7 where the chain turns back.
set trees [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]
set segments {}
foreach root $trees {
  set members [lsort -integer -index 2 [dict get $flops $root]]
  set total [llength $members]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set slice {}
    foreach member [lsort -integer -index 1 [lrange $members $first $last]] {
      lappend slice [lindex $member 0]
    }
    if {[llength $slice] > 1 && [first_stage [lindex $slice end] $tree_of]} {
      for {set i [expr {[llength $slice] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $slice $i] $tree_of]} {
          set swap [lindex $slice $i]
          lset slice $i [lindex $slice end]
          lset slice end $swap
          break
        }
      }
    }
    dict lappend segments $k $slice
  }
}

# The cfg_clk tree, named by the cell that drives its root
set cfg_tree ""
foreach root $trees {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal] && [string match $::env(CFG_CLOCK_SOURCE) [string map {\\ {}} [[$iterm getInst] getName]]]} {
      set cfg_tree $root
    }
  }
}
if {$cfg_tree eq ""} {
  error "no scan flop on a tree driven by $::env(CFG_CLOCK_SOURCE)"
}

# Partitions in channel order
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {u_chan(\d+)$} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
    dict set partitions $index $inst
  }
}

set report [open $::env(RESULTS)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$k"]
  }
  set from_net [$scan_in getNet]
  set from_location [list 0 0]
  set from_clock ""
  set length 0
  puts $report "chain $k"
  puts $report "  port scan_in\[$k\]"

  # Top flops, one segment per tree
  foreach slice [dict get $segments $k] {
    foreach inst $slice {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$from_clock ne "" && $from_clock ne [dict get $tree_of [$inst getName]]} {
        lassign [add_lockup $k $from_net $previous_clock [center_of [$inst findITerm CLK]]] from_net latch
        puts $report "  lockup [$latch getName] [$previous_clock getName]"
      }
      set si [$inst findITerm SI]
      $si connect $from_net
      set from_net [net_of [output_pin $inst]]
      set from_clock [dict get $tree_of [$inst getName]]
      set previous_clock $clock_net
      incr length
      puts $report "  flop [$inst getName] $from_clock"
    }
  }

  # Through the partitions, east to west
  # A latch clocked by the cfg_clk tree would open on cfg_clk's falling edge, which is a core_clk rising
  # edge, so the link into u_chan7 would get no half cycle in functional mode. That latch takes core_clk
  # instead, and the clock tree stage gives it the early edge that the divider takes, ahead of every
  # cfg_clk and core_clk register. Every other latch takes the clock of the tree that the chain leaves.
  for {set i [expr {$chain_count - 1}]} {$i >= 0} {incr i -1} {
    set partition [dict get $partitions $i]
    set entry [$partition findITerm "scan_in\[$k\]"]
    if {$from_clock ne ""} {
      set latch_clock $previous_clock
      set kind ""
      if {$from_clock eq $cfg_tree} {
        set latch_clock [[$partition findITerm $::env(LOCKUP_CLOCK_PIN)] getNet]
        set kind cfg_
      }
      lassign [add_lockup $k $from_net $latch_clock [center_of $entry] $kind] from_net latch
      puts $report "  lockup [$latch getName] [$latch_clock getName]"
    }
    release_pin $entry
    $entry connect $from_net
    set exit [$partition findITerm "scan_out\[$k\]"]
    release_pin $exit
    set from_net [net_of $exit]
    set from_clock "[$partition getName]"
    set previous_clock [[$partition findITerm $::env(LOCKUP_CLOCK_PIN)] getNet]
    puts $report "  partition [$partition getName]"
  }

  release_pin $scan_out
  $scan_out connect $from_net
  puts $report "  port scan_out\[$k\]"
  puts "scan: chain $k holds $length top flops"
}
close $report

# Tie cells left without loads by the rewiring
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set out [output_pin $inst]
  if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] + [llength [[$out getNet] getBTerms]] <= 1} {
    set net [$out getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $lockups lockup latches, $removed idle tie cells removed"
