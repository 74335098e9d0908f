# Top pins, edge by edge, in the order of the partitions that they serve

set north_layer $::env(PIN_LAYER_VERTICAL)
set side_layer $::env(PIN_LAYER_HORIZONTAL)
set tech [ord::get_db_tech]
proc track_of {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set step [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  } else {
    set origin [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
    set step [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  }
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Spreads ports evenly over a stretch of one edge, in the order given.
proc spread_pins {ports layer edge low high} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The kit's size is that of a pin on M5 across the north or south edge. On the east and west edges the pin
  # lies on M4, which runs along x, so the size is turned; upright, its wire would break M4's right-way rules.
  set size $::env(PIN_SIZE)
  if {$edge eq "east" || $edge eq "west"} {
    set size [lreverse $size]
  }
  set i 0
  foreach port $ports {
    set along [track_of $layer [expr {$low + ($i + 0.5) * $step}]]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# Natural order of bus bits: name, then index
proc bit_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> name_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> name_b - index_b
  set order [string compare $name_a $name_b]
  if {$order != 0} {
    return $order
  }
  if {$index_a eq ""} { set index_a 0 }
  if {$index_b eq ""} { set index_b 0 }
  return [expr {$index_a - $index_b}]
}

# Sorts the ports of the design onto their edges
set south {}
set north_slots {}
set return_buses {}
set north_clock {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(phy\d+_|ch_clk\d+$|ch_rst_n\d+$)} $name]} {
    lappend south $bterm
  } elseif {[regexp {^tsv_slot(\d+)} $name -> pc]} {
    dict lappend north_slots [expr {$pc / 2}] $name
  } elseif {[regexp {^tsv_ret(\d+)_} $name -> bus]} {
    dict lappend return_buses $bus $name
  } elseif {$name in {core_clk core_rst_n}} {
    lappend north_clock $name
  } elseif {[regexp {^(axi_|cfg_clk_out$|cfg_rst_n$)} $name]} {
    lappend east $name
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    lappend west $name
  } else {
    error "port $name has no edge in the floorplan"
  }
}

# South: each PHY port straight below the partition pin that it feeds, on the same layer and width.
# Port buffers in between are followed, so the pin stays under its partition.
proc partition_pin_of {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {u_chan\d+$} [$inst getName]]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      set found [partition_pin_of [$other getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
foreach bterm $south {
  set iterm [partition_pin_of [$bterm getNet] 2]
  if {$iterm eq ""} {
    error "port [$bterm getName] reaches no partition pin"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$iterm getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$height / 2}]] \
    -pin_size [list $width $height]
}

# North: the slots of channel i over partition i, the return selects of bus b over the channel
# between partitions 2b and 2b+1, core clock and reset at the center
set pin_margin 1.0
dict for {index ports} $north_slots {
  set x [dict get $chan_x $index]
  spread_pins [lsort -command bit_order $ports] $north_layer north \
    [expr {$x + $pin_margin}] [expr {$x + $chan_w - $pin_margin}]
}
dict for {bus ports} $return_buses {
  set west_edge [expr {[dict get $chan_x [expr {2 * $bus}]] + $chan_w}]
  set east_edge [dict get $chan_x [expr {2 * $bus + 1}]]
  spread_pins [lsort -command bit_order $ports] $north_layer north $west_edge $east_edge
}
set center [expr {$die_w / 2.0}]
spread_pins [lsort $north_clock] $north_layer north [expr {$center - 1.0}] [expr {$center + 1.0}]

# East and west: over the band, where the AXI slave and the scan entry points sit
set band_low [expr {$chan_h + $pin_margin}]
set band_high [expr {$die_h - $pin_margin}]
spread_pins [lsort -command bit_order $east] $side_layer east $band_low $band_high
spread_pins [lsort -command bit_order $west] $side_layer west $band_low $band_high
