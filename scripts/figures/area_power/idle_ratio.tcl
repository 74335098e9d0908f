# Idle power against full load, for the partition, the top's own cells and the whole block

source [file join [file dirname [info script]] report.tcl]

set limit $::env(IDLE_LIMIT_PCT)
file mkdir [file dirname $::env(REPORT)]
proc figures {file} {
  if {![file readable $file]} {
    give_up "power report missing: $file"
  }
  set text [read [open $file]]
  set found {}
  foreach {match key value} [regexp -all -inline -line {^figure (\w+)_mw ([-\d.]+)$} $text] {
    dict set found $key $value
  }
  foreach key {chan top_cells block_cells sram} {
    if {![dict exists $found $key]} {
      give_up "no $key figure in $file"
    }
  }
  if {[regexp -line {^FAIL} $text]} {
    give_up "$file holds a failed check"
  }
  return $found
}
set idle [figures $::env(IDLE_REPORT)]
set load [figures $::env(LOAD_REPORT)]

say "idle $::env(IDLE_REPORT)"
say "full load $::env(LOAD_REPORT)"
say [format "%-34s %10s %10s %8s" subject "idle mW" "load mW" ratio]
foreach {key subject} {chan "partition (u_chan0's cells)" top_cells "top's own standard cells" block_cells "whole block, standard cells" sram "SRAMs (typical-only model)"} {
  set ratio [expr {100.0 * [dict get $idle $key] / max(1e-12, [dict get $load $key])}]
  dict set ratios $key $ratio
  say [format "%-34s %10.4f %10.4f %7.2f%%" $subject [dict get $idle $key] [dict get $load $key] $ratio]
}
foreach {key subject} {chan partition top_cells "top's own cells" block_cells "whole block"} {
  say "figure idle_ratio_${key}_pct [format %.2f [dict get $ratios $key]]"
  judge [expr {[dict get $ratios $key] <= $limit}] \
    "$subject idle power [format %.2f [dict get $ratios $key]]% of full load, at most $limit%"
}
finish
