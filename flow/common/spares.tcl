# Spare clusters for metal-only ECOs, placed on the sites of fillers and decaps of a routed layout

# Free rows: the fillers and decaps of every row, as merged runs of sites, in database units
proc spare_free_rows {block} {
  set ::spare_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set ::spare_rows $y [list orient [$row getOrient] origin $x step [[$row getSite] getWidth] runs {} fill {}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $::spare_rows $y]} {
      continue
    }
    dict with ::spare_rows $y {
      lappend fill [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y row} $::spare_rows {
    set runs {}
    foreach piece [lsort -integer -index 0 [dict get $row fill]] {
      lassign $piece x0 x1
      if {[llength $runs] && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set ::spare_rows $y runs $runs
  }
}

# The free run nearest a point that holds a cell of this width: {distance row_y x run_index}
proc spare_site {width tx ty} {
  set best {}
  foreach y [lsort -integer -command [list spare_by_distance $ty] [dict keys $::spare_rows]] {
    set dy [expr {abs($y - $ty)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    set row [dict get $::spare_rows $y]
    set origin [dict get $row origin]
    set step [dict get $row step]
    set index 0
    foreach run [dict get $row runs] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$origin + round(($tx - $width / 2.0 - $origin) / double($step)) * $step}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {$dy + abs($x + $width / 2.0 - $tx)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $y $x $index]
        }
      }
      incr index
    }
  }
  return $best
}
proc spare_by_distance {ty a b} {
  return [expr {abs($a - $ty) - abs($b - $ty)}]
}

# Takes the sites of one cell: its run is split, and the fillers and decaps under it are removed
proc spare_take {y x width index} {
  set row [dict get $::spare_rows $y]
  set runs [dict get $row runs]
  lassign [lindex $runs $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  dict set ::spare_rows $y runs [lreplace $runs $index $index {*}$pieces]
  set kept {}
  foreach piece [dict get $row fill] {
    lassign $piece f0 f1 inst
    if {$f1 > $x && $f0 < $x + $width} {
      incr ::spare_fill_removed
      odb::dbInst_destroy $inst
    } else {
      lappend kept $piece
    }
  }
  dict set ::spare_rows $y fill $kept
  return [dict get $row orient]
}

# One cluster named spare_NAME_*, near a point in um. Kinds are {label master count tie} with tie hi or lo,
# and every input of a spare goes to that tie cell's net. A flop's clock, data, scan and enable inputs
# are tied with the rest, so that no clock tree gains a sink. Returns the cluster's centre.
proc spare_cluster {block name kinds x y} {
  set dbu [$block getDbUnitsPerMicron]
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set db [ord::get_db]
  set cells {}
  foreach {tie master} [list hi $::env(SPARE_TIE_HI) lo $::env(SPARE_TIE_LO)] {
    lappend cells [list spare_${name}_tie$tie $master {}]
  }
  foreach {label master count tie} $kinds {
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells [list spare_${name}_$label$index $master $tie]
    }
  }
  foreach tie {hi lo} {
    set net($tie) [odb::dbNet_create $block spare_${name}_$tie]
    $net($tie) setSigType SIGNAL
  }

  # Widest first, so that the flops sit closest to the point
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [lsort -decreasing -command spare_by_width $cells] {
    lassign $cell inst_name master_name tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set width [$master getWidth]
    set site [spare_site $width $tx $ty]
    if {![llength $site]} {
      error "spares: no free site for $inst_name"
    }
    lassign $site distance row_y site_x index
    set orient [spare_take $row_y $site_x $width $index]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    set sum_x [expr {$sum_x + $site_x + $width / 2.0}]
    set sum_y [expr {$sum_y + $row_y + [$master getHeight] / 2.0}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$tie eq ""} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net([string range $inst_name end-1 end])
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net($tie)
      }
    }
    $inst setDoNotTouch 1
    incr ::spare_cells
  }
  foreach tie {hi lo} {
    if {[llength [$net($tie) getITerms]] < 2} {
      error "spares: cluster $name leaves its tie $tie without a load"
    }
    $net($tie) setDoNotTouch 1
  }
  set count [llength $cells]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
proc spare_by_width {a b} {
  set db [ord::get_db]
  return [expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}]
}

# Largest distance, in um along x plus y, from a logic cell to the nearest cluster centre
proc spare_reach {block centres} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre x y
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  return [list $worst $worst_name]
}
