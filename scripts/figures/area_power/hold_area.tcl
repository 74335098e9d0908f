# Hold-buffer area of one level against its standard-cell area, by source

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] hold_trace.tcl]

set level $::env(LEVEL)
set limit $::env(HOLD_LIMIT_PCT)

# Standard cells and the hold buffers among them. Every instance that hold repair made is
# named hold*, and a delay cell (HB1 to HB4) serves hold alone, because the flow bars them
# elsewhere.
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set fill_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  switch [cell_kind $master] {
    cell {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
        lappend holds $inst
      }
    }
    tap {
      set tap_area [expr {$tap_area + $area}]
    }
    fill {
      set fill_area [expr {$fill_area + $area}]
    }
  }
}
if {$cell_count == 0} {
  give_up "no standard cells in $::env(DEF)"
}

if {$level eq "partition"} {
  set sources {ports "scan links" internal}
} else {
  set sources {"partition ports" "SRAM inputs" "cfg_clk to core_clk boundary" "scan links between trees" rest}
}
foreach source $sources {
  dict set by_source $source {0 0.0}
}
set by_master {}
set named 0
foreach hold $holds {
  set source [hold_source $hold]
  set area [master_area [$hold getMaster]]
  lassign [dict get $by_source $source] count sum
  dict set by_source $source [list [incr count] [expr {$sum + $area}]]
  dict incr by_master [[$hold getMaster] getName]
  if {[string match hold* [$hold getName]]} {
    incr named
  }
}

# Report
say "standard cells: $cell_count, [format %.1f $cell_area] um2 (taps [format %.1f $tap_area] um2 and fill or decap [format %.1f $fill_area] um2 left out, macros and partitions left out)"
say "hold buffers: [llength $holds], of which $named named hold* and [expr {[llength $holds] - $named}] other delay cells"
say [format "%-30s %8s %10s %8s" source buffers "area um2" "% cells"]
set hold_area 0.0
dict for {source entry} $by_source {
  lassign $entry count sum
  set hold_area [expr {$hold_area + $sum}]
  say [format "%-30s %8d %10.2f %8.2f" $source $count $sum [expr {100.0 * $sum / $cell_area}]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
say [format "%-30s %8d %10.2f %8.2f" total [llength $holds] $hold_area $share]
if {[dict size $by_master]} {
  say "cells: [join [lmap {master count} $by_master {string cat $master " " $count}] {, }]"
}
say "figure hold_area_pct [format %.2f $share]"
judge [expr {$share < $limit}] "$level hold-buffer area [format %.2f $share]% of standard-cell area, under $limit%"
finish
