# Utilization of the partition's core, as the floorplan was sized and as sign-off counts it

source [file join [file dirname [info script]] read_layout.tcl]

set target $::env(UTILIZATION_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE)

set areas {cell 0.0 tap 0.0 fill 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set areas [cell_kind $master] [expr {[dict get $areas [cell_kind $master]] + [master_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || [dict get $areas cell] == 0} {
  give_up "no core or no standard cells in $::env(DEF)"
}
proc percent {value} {
  return [format %.2f [expr {100.0 * $value / $::core_area}]]
}

set floorplan [percent [expr {[dict get $areas cell] + [dict get $areas tap]}]]
set cells_only [percent [dict get $areas cell]]
set signoff_way [percent [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]]
say "core [format %.3f [expr {[$core dx] / $dbu}]] x [format %.3f [expr {[$core dy] / $dbu}]] um, [format %.1f $core_area] um2"
say "standard cells [format %.1f [dict get $areas cell]] um2, taps [format %.1f [dict get $areas tap]] um2, fill and decap [format %.1f [dict get $areas fill]] um2 (left out), macros [format %.1f [dict get $areas macro]] um2"
say "cells and taps over the core (the floorplan's sizing): $floorplan%"
say "cells alone over the core: $cells_only%"
say "cells, taps and macros over the core (sign-off's utilisation_pct): $signoff_way%"

# The sign-off run's own figure, where that run has been made
if {[info exists ::env(SIGNOFF_REPORT)] && [file readable $::env(SIGNOFF_REPORT)]} {
  set text [read [open $::env(SIGNOFF_REPORT)]]
  if {[regexp {"utilisation_pct":\s*([-\d.eE+]+)} $text -> reported]} {
    say "sign-off's utilisation_pct in $::env(SIGNOFF_REPORT): $reported%"
  } else {
    say "sign-off's report $::env(SIGNOFF_REPORT) gives no utilisation_pct"
  }
} else {
  say "no sign-off report to compare with"
}

say "figure utilization_pct $floorplan"
judge [expr {abs($floorplan - $target) <= $tolerance}] \
  "partition utilization $floorplan% of the core (cells and taps), $target% within $tolerance points"
finish
