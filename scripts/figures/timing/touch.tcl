# Abutted nets between the top's ports and the partition copies, from the top's DEF and the partition's LEF

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Shapes of a top port and of an instance pin, as {layer xlo ylo xhi yhi} in DEF units
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Contact of two shapes on one layer: overlap (shared area), abut (a shared edge of some length) or
# apart. Shapes that meet only at a corner count as apart.
proc contact {port pin} {
  lassign $port layer_a axlo aylo axhi ayhi
  lassign $pin layer_b bxlo bylo bxhi byhi
  if {$layer_a ne $layer_b} {
    return apart
  }
  set dx [expr {min($axhi, $bxhi) - max($axlo, $bxlo)}]
  set dy [expr {min($ayhi, $byhi) - max($aylo, $bylo)}]
  if {$dx > 0 && $dy > 0} {
    return overlap
  } elseif {($dx == 0 && $dy > 0) || ($dy == 0 && $dx > 0)} {
    return abut
  }
  return apart
}

proc microns {shape} {
  lassign $shape layer xlo ylo xhi yhi
  return [format "%s:%.3f,%.3f,%.3f,%.3f" $layer [expr {$xlo / double($::dbu)}] [expr {$ylo / double($::dbu)}] \
    [expr {$xhi / double($::dbu)}] [expr {$yhi / double($::dbu)}]]
}

# Partition copies
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend copies $inst
  }
}
if {![llength $copies]} {
  error "no instance of $::env(PARTITION) in $::env(DEF)"
}

# Every partition pin on the copy's south edge, and every net that joins a top port straight to a
# partition pin, must be one port and one pin that touch. Supply pins are left to the grid checks.
set table [open $::env(TOUCH_TABLE) w]
puts $table "# inputs $::env(DEF) $::env(LEFS)"
set seen {}
set counts {}
foreach inst $copies {
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [pin_shapes $iterm]
    set on_south 0
    foreach shape $shapes {
      if {[lindex $shape 2] == $south} {
        set on_south 1
      }
    }
    set net [$iterm getNet]
    set bterms {}
    set others {}
    if {$net ne "NULL"} {
      set bterms [$net getBTerms]
      foreach other [$net getITerms] {
        if {[$other getName] ne [$iterm getName]} {
          lappend others [$other getName]
        }
      }
    }
    set straight [expr {[llength $bterms] == 1 && ![llength $others]}]
    if {!$on_south && !$straight} {
      continue
    }
    set pin_name [$iterm getName]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set direction [string tolower [[$iterm getMTerm] getIoType]]
    if {$net eq "NULL"} {
      set result unconnected
      set port_name -
      set best_port -
      set best_pin [microns [lindex $shapes 0]]
    } elseif {!$straight} {
      set result "not_straight:[llength $bterms]_ports:[join [lrange $others 0 2] ,]"
      set port_name -
      set best_port -
      set best_pin [microns [lindex $shapes 0]]
    } else {
      set bterm [lindex $bterms 0]
      set port_name [$bterm getName]
      set result apart
      set best_port [microns [lindex [port_shapes $bterm] 0]]
      set best_pin [microns [lindex $shapes 0]]
      foreach port_shape [port_shapes $bterm] {
        foreach pin_shape $shapes {
          set found [contact $port_shape $pin_shape]
          if {$found eq "overlap" || ($found eq "abut" && $result eq "apart")} {
            set result $found
            set best_port [microns $port_shape]
            set best_pin [microns $pin_shape]
          }
        }
      }
    }
    set edge [expr {$on_south ? "south" : "other"}]
    puts $table [join [list pin $net_name $port_name $pin_name $direction $edge $best_port $best_pin $result] \t]
    dict incr counts $result
    dict set seen $net_name 1
  }
}

# Top ports whose net reaches nothing but partition pins, with more than one copy on it
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set partition_only 1
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(PARTITION)} {
      set partition_only 0
    }
  }
  if {$partition_only && [llength $iterms]} {
    puts $table [join [list pin [$net getName] [$bterm getName] - - other - - "not_straight:[llength $iterms]_pins"] \t]
    dict incr counts not_straight
  }
}
puts $table "complete [llength $copies] copies"
close $table
dict for {result count} $counts {
  puts "touch $result $count"
}
