# Holds the placed top (DEF in CHECK_DEF) to its floorplan, grid and scan targets

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / $dbu}]
set die_h [expr {[$die yMax] / $dbu}]
set passed 0
set failed 0
proc judge {ok text} {
  if {$ok} {
    puts "pass $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Loads of a net, looking through buffers and inverters
proc load_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend loads {*}[load_of [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Pins on a net and on the nets behind the buffers and inverters on it, either way
proc linked_pins {net depth} {
  set pins [$net getITerms]
  if {$depth == 0} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend pins {*}[linked_pins [$other getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $pins
}

# Partitions: one row on the south edge, channel order west to east, PHY pins south
set chan {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_chan(\d+)$} $name -> index]} {
    dict set chan $index $inst
  } elseif {[regexp {u_track(\d+)[\\./]+u_sram[\\./]+u_macro$} $name -> tracker]} {
    dict set srams $tracker $inst
  }
}
judge [expr {[dict size $chan] == 8}] "partitions found: [dict size $chan] of 8"
set problems {}
set previous_east 0.0
set gaps {}
for {set i 0} {$i < 8} {incr i} {
  if {![dict exists $chan $i]} {
    continue
  }
  set inst [dict get $chan $i]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "u_chan$i turned [$inst getOrient]"
  }
  if {[$box yMin] != [$die yMin]} {
    lappend problems "u_chan$i off the south edge by [um [expr {[$box yMin] - [$die yMin]}]] um"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    lappend problems "u_chan$i not fixed"
  }
  lappend gaps [expr {[um [$box xMin]] - $previous_east}]
  set previous_east [um [$box xMax]]
}
lappend gaps [expr {$die_w - $previous_east}]
judge [expr {![llength $problems]}] "partition row on the south edge, unturned: [join $problems {, }]"
set wide [lmap gap $gaps { expr {$gap > $::env(MAX_CHANNEL) || $gap < 0 ? [format %.3f $gap] : [continue]} }]
judge [expr {![llength $wide]}] \
  "channels [join [lmap gap $gaps {format %.2f $gap}] { }] um, each in order and at most $::env(MAX_CHANNEL) um"

# SRAMs: tracker 2i over partition i's west side facing east, 2i+1 over its east side facing west
set problems {}
judge [expr {[dict size $srams] == 16}] "SRAMs found: [dict size $srams] of 16"
dict for {tracker inst} $srams {
  set index [expr {$tracker / 2}]
  if {![dict exists $chan $index]} {
    continue
  }
  set chan_box [[dict get $chan $index] getBBox]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set pins_east [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 > ([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box yMin] < [$chan_box yMax]} {
    lappend problems "tracker $tracker SRAM below the band"
  }
  if {[$box yMax] > [$die yMax]} {
    lappend problems "tracker $tracker SRAM off the die"
  }
  if {$tracker % 2 == 0} {
    if {!$pins_east || [$inst getOrient] ne "MY"} {
      lappend problems "tracker $tracker SRAM [$inst getOrient], pins not facing east"
    }
    if {abs([$box xMin] - [$chan_box xMin]) > 1.0 * $dbu} {
      lappend problems "tracker $tracker SRAM not at u_chan$index's west side"
    }
  } else {
    if {$pins_east || [$inst getOrient] ne "R0"} {
      lappend problems "tracker $tracker SRAM [$inst getOrient], pins not facing west"
    }
    if {abs([$box xMax] - [$chan_box xMax]) > 1.0 * $dbu} {
      lappend problems "tracker $tracker SRAM not at u_chan$index's east side"
    }
  }
}
judge [expr {![llength $problems]}] "SRAM sides and orientation: [join $problems {, }]"

# Pins
proc chan_span {index} {
  set box [[dict get $::chan $index] getBBox]
  return [list [$box xMin] [$box xMax]]
}
set problems {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  dict set layers [$layer getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set west [expr {[$box xMin] == [$die xMin]}]
  if {[regexp {^(?:phy(\d+)_|ch_clk(\d+)$|ch_rst_n(\d+)$)} $name -> a b c]} {
    set index "$a$b$c"
    lassign [chan_span $index] low high
    if {!$south || $x < $low || $x > $high} {
      lappend problems "$name not under u_chan$index"
    } else {
      # Straight below the partition pin that it reaches, through any buffers between them
      set straight 0
      foreach iterm [linked_pins [$bterm getNet] 4] {
        if {[[$iterm getInst] getName] eq "u_chan$index"} {
          set target [$iterm getBBox]
          set straight [expr {abs([$target xMin] + [$target xMax] - 2 * $x) <= 2}]
        }
      }
      if {!$straight} {
        lappend problems "$name not straight below its u_chan$index pin"
      }
    }
  } elseif {[regexp {^tsv_slot(\d+)} $name -> pc]} {
    lassign [chan_span [expr {$pc / 2}]] low high
    if {!$north || $x < $low || $x > $high} {
      lappend problems "$name not over u_chan[expr {$pc / 2}]"
    }
  } elseif {[regexp {^tsv_ret(\d+)_} $name -> bus]} {
    set low [lindex [chan_span [expr {2 * $bus}]] 0]
    set high [lindex [chan_span [expr {2 * $bus + 1}]] 1]
    if {!$north || $x < $low || $x > $high} {
      lappend problems "$name not over u_chan[expr {2 * $bus}] and u_chan[expr {2 * $bus + 1}]"
    }
  } elseif {$name in {core_clk core_rst_n}} {
    if {!$north || abs($x - [$die xMax] / 2.0) > 5.0 * $dbu} {
      lappend problems "$name not at the north edge center"
    }
  } elseif {[regexp {^(axi_|cfg_clk_out$|cfg_rst_n$)} $name]} {
    if {!$east} {
      lappend problems "$name not on the east edge"
    }
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    if {!$west} {
      lappend problems "$name not on the west edge"
    }
  } else {
    lappend problems "$name has no edge in the floorplan"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {($north || $south) != $vertical} {
    lappend problems "$name on [$layer getName] across its edge"
  }
}
judge [expr {![llength $problems]}] "pin edges and order: [llength $problems] misplaced [lrange $problems 0 5]"

# Routing layers
set top_layer $::env(TOP_LAYER)
regexp {top_layer\s*=\s*"(\w+)"} [read [open $::env(LIMITS)]] -> locked_layer
judge [expr {$top_layer eq $locked_layer}] "flow routes up to $top_layer, the locked limit is $locked_layer"
set top_level [[$tech findLayer $locked_layer] getRoutingLevel]
set high [lmap layer [dict keys $layers] { expr {[[$tech findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]} }]
judge [expr {![llength $high]}] "signal pins on [lsort [dict keys $layers]], none above $locked_layer"

# Placement, keep-outs and utilization
set unplaced 0
set in_halo 0
set cell_area 0.0
set macro_area 0.0
set halo [expr {round($::env(KEEP_OUT) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr in_halo
      break
    }
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set used [expr {$cell_area / $free_area}]
judge [expr {$unplaced == 0}] "instances left unplaced: $unplaced"
judge [expr {$in_halo == 0}] "cells within $::env(KEEP_OUT) um of a macro: $in_halo"
judge [expr {$used <= $::env(MAX_UTILIZATION)}] \
  "utilization of the free core [format %.3f $used] ([format %.1f $cell_area] um2), at most $::env(MAX_UTILIZATION)"

# SRAM supply pins reach the grid through M5 straps over the macro
set problems {}
dict for {tracker inst} $srams {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      lappend problems "tracker $tracker $net"
    }
  }
}
judge [expr {![llength $problems]}] "SRAM supply pins joined to M5 straps: [join $problems {, }]"

# Bump feed points of the sign-off configuration lie on M9 straps of their net
set missing {}
set points 0
set net ""
set config [open $::env(SIGNOFF_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^(VDD|VSS)\s*=\s*\[} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
    incr points
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
            && $px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend missing "$net $x $y"
    }
  } elseif {[regexp {^\]} $line]} {
    set net ""
  }
}
close $config
judge [expr {$points > 0 && ![llength $missing]}] \
  "bump feed points on their net's straps: $points read, [llength $missing] off [lrange $missing 0 3]"

# Scan chains: scan_in[k], top flops, u_chan7 down to u_chan0, scan_out[k]
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return none
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set problems {}
set lockups 0
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set tree ""
  set partition 8
  set steps 0
  set ended 0
  while {$steps < 100000} {
    incr steps
    set next {}
    foreach load [load_of $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          lappend next [list port $load]
        }
        continue
      }
      set pin [[$load getMTerm] getName]
      set inst [$load getInst]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]]) || $pin eq "scan_in\[$k\]"} {
        lappend next [list $pin $inst]
      }
    }
    if {[llength $next] != 1} {
      lappend problems "chain $k forks or stops after [expr {$steps - 1}] steps on [$net getName]"
      break
    }
    lassign [lindex $next 0] pin inst
    if {$pin eq "port"} {
      set ended [expr {$partition == 0}]
      if {!$ended} {
        lappend problems "chain $k reaches scan_out before u_chan0"
      }
      break
    }
    if {$pin eq "D"} {
      incr lockups
      set last_was_lockup 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$pin eq "SI"} {
      set root [clock_root [$inst findITerm CLK]]
      if {$tree ne "" && $root ne $tree && !$last_was_lockup} {
        lappend problems "chain $k changes tree at [$inst getName] without a lockup latch"
      }
      if {$partition < 8} {
        lappend problems "chain $k meets top flop [$inst getName] after a partition"
      }
      dict incr scan_flops [$inst getName]
      set tree $root
      set last_was_lockup 0
      set last_flop $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    regexp {u_chan(\d+)$} [$inst getName] -> index
    if {$index != $partition - 1} {
      lappend problems "chain $k enters u_chan$index after u_chan$partition"
    }
    if {!$last_was_lockup} {
      lappend problems "chain $k enters u_chan$index without a lockup latch"
    }
    if {$partition == 8 && [info exists last_flop]} {
      # The last top flop must not be a synchronizer's first stage
      set data [[$last_flop findITerm D] getNet]
      if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"} {
        set source [[$data getFirstOutput] getInst]
        if {[$source findITerm CLK] ne "NULL" && [clock_root [$source findITerm CLK]] ne $tree} {
          lappend problems "chain $k ends its top part on the first stage [$last_flop getName]"
        }
      }
    }
    set partition $index
    set last_was_lockup 0
    set net [[$inst findITerm "scan_out\[$k\]"] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $k stops inside u_chan$index"
      break
    }
  }
  if {[info exists last_flop]} {
    unset last_flop
  }
}
set orphans [dict size [dict filter $scan_flops value 0]]
set twice [dict size [dict filter $scan_flops script {name count} { expr {$count > 1} }]]
judge [expr {![llength $problems]}] "eight chains through the top and u_chan7 down to u_chan0 with $lockups lockup latches: [lrange $problems 0 3]"
judge [expr {$orphans == 0 && $twice == 0 && [dict size $scan_flops] > 0}] \
  "top scan flops on exactly one chain: [dict size $scan_flops] flops, $orphans on none, $twice on several"

# scan_en reaches every scan flop through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
judge [expr {$direct <= $::env(MAX_SCAN_EN_FANOUT)}] "scan_en drives $direct pins itself, at most $::env(MAX_SCAN_EN_FANOUT)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
