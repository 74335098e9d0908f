# Share of SLVT cells at one level, and over the whole block at the top

source [file join [file dirname [info script]] read_layout.tcl]

set level $::env(LEVEL)
set limit $::env(SLVT_LIMIT_PCT)

set flavours {SLVT 0 LVT 0 RVT 0 other 0}
set cells 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [cell_kind $master] {
    cell {
      incr cells
      switch -regexp -- [$master getName] {
        {_SL$} { dict incr flavours SLVT }
        {_L$} { dict incr flavours LVT }
        {_R$} { dict incr flavours RVT }
        default { dict incr flavours other }
      }
    }
    macro {
      if {![string match fakeram* [$master getName]]} {
        incr partitions
      }
    }
  }
}
if {$cells == 0} {
  give_up "no standard cells in $::env(DEF)"
}

say "standard cells: $cells (taps, fill and decap left out)"
dict for {flavour count} $flavours {
  say [format "%-6s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set slvt [dict get $flavours SLVT]
set share [expr {100.0 * $slvt / $cells}]
say "figure cells $cells"
say "figure slvt_cells $slvt"
say "figure slvt_pct [format %.2f $share]"
judge [expr {[dict get $flavours other] == 0}] "every cell has a known Vt flavour"
judge [expr {$share <= $limit}] "$level SLVT share [format %.2f $share]% of standard cells, at most $limit%"

# Whole block: the top's own cells and every copy of the partition, from the partition's report
if {$level eq "top"} {
  set chan_cells ""
  set chan_slvt ""
  if {[info exists ::env(PARTITION_REPORT)] && [file readable $::env(PARTITION_REPORT)]} {
    set text [read [open $::env(PARTITION_REPORT)]]
    regexp {figure cells (\d+)} $text -> chan_cells
    regexp {figure slvt_cells (\d+)} $text -> chan_slvt
  }
  if {$chan_cells eq "" || $chan_slvt eq "" || $partitions == 0} {
    give_up "whole block: no partition figures (PARTITION_REPORT) or no partition in the layout"
  }
  set all_cells [expr {$cells + $partitions * $chan_cells}]
  set all_slvt [expr {$slvt + $partitions * $chan_slvt}]
  set all_share [expr {100.0 * $all_slvt / $all_cells}]
  say "whole block: $cells own cells and $partitions partitions of $chan_cells, $all_slvt SLVT of $all_cells"
  say "figure block_slvt_pct [format %.2f $all_share]"
  judge [expr {$all_share <= $limit}] "whole block SLVT share [format %.2f $all_share]%, at most $limit%"
}
finish
