# Placed cells of one level by kind and by unit, and the whole block at the top

source [file join [file dirname [info script]] .. area_power read_layout.tcl]

foreach name {LEVEL NETLIST UNITS_RTL LEVEL_ESTIMATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [list $::env(NETLIST) $::env(UNITS_RTL)] {
  if {![file readable $file]} {
    give_up "input missing: $file"
  }
}
set level $::env(LEVEL)
interp recursionlimit {} 100000

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Instances of the synthesized netlist
set synthesized {}
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
    dict set synthesized [plain $name] $master
  }
}
close $file
set synthesized_cells 0
dict for {name master} $synthesized {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL" || ![$lib_master isBlock]} {
    incr synthesized_cells
  }
}
if {$synthesized_cells == 0} {
  give_up "no standard cells read from $::env(NETLIST)"
}

# Units: the level's instances in its RTL, with their modules, leaving out the partitions
set units {}
set file [open $::env(UNITS_RTL)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([a-z][a-z0-9_]*)\s*(?:#\(.*\))?\s+(u_[a-z0-9_]+)\s*\($} $line -> module instance]} {
    set master [[ord::get_db] findMaster $module]
    if {$master eq "NULL" || ![$master isBlock]} {
      dict set units $instance $module
    }
  }
}
close $file
if {[dict size $units] == 0} {
  give_up "no unit instances found in $::env(UNITS_RTL)"
}
proc unit_of {name} {
  set head [lindex [split [plain $name] /] 0]
  return [expr {[dict exists $::units $head] ? $head : ""}]
}

# Names that the flow gives the cells it adds
set added_names {
  {^spare_[a-z0-9_]+_tie(hi|lo)$} spare_tie
  {^spare_[a-z0-9_]+$} spare
  {^port_buffer(_|[0-9]+$)} port
  {^hold[0-9]+$} hold
  {^scan_lockup_} scan
  {^(clkbuf_|clkgate_enable[0-9]+$|ch_clk_insertion_|forward_delay[0-9]*$|lockup_clock[0-9]+$)} clock
  {^((root|leaf|scan|balance)_delay[0-9]*|core_clk_early_buffer)$} clock
  {^(rebuffer|load_slew|max_length|wire|split)[0-9]+$} repair
  {^clone_[0-9]+_} clone
  {^remap[0-9]+$} remap
}
set kinds {
  logic     "logic from synthesis"
  port      "port buffers"
  repair    "repair buffers (setup, slew, load)"
  remap     "gates remapped or cloned by repair"
  clock     "clock-tree buffers, inverters and clones"
  hold      "hold buffers"
  scan      "lockup latches and scan_en buffers"
  tie       "tie cells split per load"
  spare     "spare cells for metal-only ECOs"
  spare_tie "tie cells of the spare cells"
}
set apart {
  tap       "tap and end cells"
  fill      "fillers and decaps"
  macro     "macros"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc drives_clock {inst} {
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc buffer_like {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Kind of every instance. Repair buffers and clones that drive a clock net serve the tree: at the
# top, repair put buffers on scan_clk before its tree was built.
set kind_of {}
set unknown {}
set clock_repairs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set kind [cell_kind $master]
  if {$kind eq "cell"} {
    set kind ""
    if {[dict exists $synthesized $name]} {
      set kind logic
    } else {
      foreach {pattern added} $added_names {
        if {[regexp $pattern $name]} {
          set kind $added
          break
        }
      }
    }
    if {$kind eq "clone"} {
      set kind [expr {[buffer_like $master] ? "repair" : "remap"}]
    }
    if {$kind in {repair remap} && [drives_clock $inst]} {
      set kind clock
      incr clock_repairs
    }
    if {$kind eq "" && [string match TIE* [$master getName]] && [regexp {^(.*)_[0-9]+$} $name -> load]
        && [dict exists $synthesized $load]} {
      set kind tie
    }
    if {$kind eq ""} {
      lappend unknown "$name ([$master getName])"
      continue
    }
  }
  dict set kind_of $inst $kind
}

# Repair buffers in scan_en's tree are scan cells
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  give_up "no scan_en port in $::env(DEF)"
}
set scan_enable_buffers 0
set queue [list [$scan_enable getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $kind_of $inst] || ![buffer_like [$inst getMaster]]} {
      continue
    }
    set kind [dict get $kind_of $inst]
    if {$kind in {repair port}} {
      if {$kind eq "repair"} {
        dict set kind_of $inst scan
        incr scan_enable_buffers
      }
      lappend queue {*}[output_nets $inst]
    }
  }
}

# Counts by kind
foreach kind [concat [dict keys $kinds] [dict keys $apart]] {
  dict set count $kind 0
  dict set area $kind 0.0
}
set sequential 0
set srams 0
set partitions 0
set decaps 0
dict for {inst kind} $kind_of {
  set master [$inst getMaster]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
  if {$kind eq "logic" && [$master isSequential]} {
    incr sequential
  }
  if {$kind eq "fill" && [string match DECAP* [$master getName]]} {
    incr decaps
  }
  if {$kind eq "macro"} {
    if {[string match fakeram* [$master getName]]} {
      incr srams
    } else {
      incr partitions
    }
  }
}
set placed 0
set placed_area 0.0
foreach kind [dict keys $kinds] {
  incr placed [dict get $count $kind]
  set placed_area [expr {$placed_area + [dict get $area $kind]}]
}
set logic [dict get $count logic]
set estimate $::env(LEVEL_ESTIMATE)

say "level $level, design [$block getName]"
say "synthesized netlist $::env(NETLIST): $synthesized_cells standard cells and\
  [expr {[dict size $synthesized] - $synthesized_cells}] macros"
say ""
say [format "%-44s %8s %10s %7s" kind cells "area um2" "% cells"]
foreach {kind text} $kinds {
  say [format "%-44s %8d %10.1f %7.2f" $text [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $count $kind] / max($placed, 1)}]]
}
say [format "%-44s %8d %10.1f %7.2f" "placed cells" $placed $placed_area 100.0]
foreach {kind text} $apart {
  say [format "%-44s %8d %10.1f" "$text, apart" [dict get $count $kind] [dict get $area $kind]]
}
say ""
say "logic: $sequential sequential cells (flops, latches, clock gates); $logic of the $synthesized_cells\
  synthesized cells are placed, [expr {$synthesized_cells - $logic}] were taken out by the flow"
say "scan: $scan_enable_buffers repair buffers in scan_en's tree counted as scan cells"
say "clock: $clock_repairs repair buffers and clones on clock nets counted as clock-tree cells"
say "fill: $decaps decaps and [expr {[dict get $count fill] - $decaps}] fillers"
say "macros: $srams SRAMs and $partitions partitions"
say [format "estimate: %d placed cells are %.1f%% of the estimate of %d, %d from synthesis %.1f%%" \
  $placed [expr {100.0 * $placed / $estimate}] $estimate $logic [expr {100.0 * $logic / $estimate}]]

judge [expr {[llength $unknown] == 0}] "$level: every placed cell has a kind\
  ([llength $unknown] of unknown kind[expr {[llength $unknown] ? ": [join [lrange $unknown 0 9] {, }]" : ""}])"
judge [expr {$placed > 0 && $logic > 0}] "$level: the layout holds placed cells and logic from synthesis"

# Spares: every input on its own cluster's tie net, no output connected, and every logic cell within
# SPARE_REACH um (along x plus y) of a cluster's centre
set clusters {}
set loose {}
foreach inst [dict keys $kind_of] {
  set kind [dict get $kind_of $inst]
  if {$kind ni {spare spare_tie}} {
    continue
  }
  set name [plain [$inst getName]]
  regexp {^spare_(.+)_[a-z]+[0-9_]*$} $name -> cluster
  if {$kind eq "spare_tie"} {
    regexp {^spare_(.+)_tie(hi|lo)$} $name -> cluster
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$kind eq "spare_tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend loose "$name/[[$iterm getMTerm] getName] drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp "^spare_${cluster}_(hi|lo)\$" [plain [$net getName]]])} {
      lappend loose "$name/[[$iterm getMTerm] getName] is not on its cluster's tie net"
    }
  }
}
set centres {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cells [expr {[llength $points] / 2}]
  lappend centres [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]
}
set reach 0.0
set farthest ""
if {[llength $centres]} {
  dict for {inst kind} $kind_of {
    if {$kind ni {logic port repair remap hold scan tie clock}} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach {x y} $centres {
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [plain [$inst getName]]
    }
  }
}
say [format "spares: %d clusters, %d spare cells (%.1f um2, %.2f%% of the placed area) and %d tie cells,\
  farthest cell %.1f um from a cluster (%s)" [dict size $clusters] [dict get $count spare] [dict get $area spare] \
  [expr {100.0 * ([dict get $area spare] + [dict get $area spare_tie]) / max($placed_area, 1e-9)}] \
  [dict get $count spare_tie] $reach $farthest]
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  judge [expr {[dict size $clusters] > 0}] "$level: the layout holds spare clusters"
  judge [expr {[llength $loose] == 0}] "$level: every spare input is tied and every spare output open\
    ([llength $loose] faults[expr {[llength $loose] ? ": [join [lrange $loose 0 9] {, }]" : ""}])"
  judge [expr {$reach <= $::env(SPARE_REACH)}] "$level: every cell is within $::env(SPARE_REACH) um of a spare cluster\
    (farthest [format %.1f $reach] um: $farthest)"
}

# Clock nets are driven only by clock-tree cells, logic (root muxes, gates, the divider), macros and ports
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $kind_of $inst] && [dict get $kind_of $inst] ni {clock logic macro}} {
      lappend stray "[plain [$inst getName]] ([dict get $kind_of $inst])"
    }
  }
}
judge [expr {[llength $stray] == 0}] "$level: every clock net is driven by a clock-tree cell, logic, a macro or a port\
  ([llength $stray] others[expr {[llength $stray] ? ": [join [lrange $stray 0 9] {, }]" : ""}])"

# Units
# A cell belongs to the unit whose registers, SRAM or named cells it feeds, through any gates and
# buffers. Where it feeds none, or units of several modules, the unit that feeds it decides. Cells
# that meet only ports and partitions, or units of several modules on both sides, are counted apart.
proc endpoint_tag {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![dict exists $::kind_of $inst]} {
    return unknown
  }
  set kind [dict get $::kind_of $inst]
  if {$kind eq "macro"} {
    set unit [unit_of [$inst getName]]
    return [expr {$unit eq "" || ![string match fakeram* [$master getName]] ? "partition" : $unit}]
  }
  if {$kind eq "clock"} {
    return clock
  }
  if {[$master isSequential] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} {
    return clock
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    return $unit
  }
  if {[$master isSequential]} {
    return [expr {$kind eq "scan" ? "scan" : "other"}]
  }
  return ""
}
proc forward {net} {
  set id [$net getId]
  if {[dict exists $::forward_tags $id]} {
    return [dict get $::forward_tags $id]
  }
  dict set ::forward_tags $id {}
  set tags {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tag [endpoint_tag $iterm]
    if {$tag eq ""} {
      foreach next [output_nets [$iterm getInst]] {
        lappend tags {*}[forward $next]
      }
    } else {
      lappend tags $tag
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend tags port
    }
  }
  set tags [lsort -unique $tags]
  dict set ::forward_tags $id $tags
  return $tags
}
proc backward {net} {
  set id [$net getId]
  if {[dict exists $::backward_tags $id]} {
    return [dict get $::backward_tags $id]
  }
  dict set ::backward_tags $id {}
  set tags {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tag [endpoint_tag $iterm]
    if {$tag eq ""} {
      foreach previous [input_nets [$iterm getInst]] {
        lappend tags {*}[backward $previous]
      }
    } else {
      lappend tags $tag
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend tags port
    }
  }
  set tags [lsort -unique $tags]
  dict set ::backward_tags $id $tags
  return $tags
}
proc modules_of {tags} {
  set modules {}
  foreach tag $tags {
    if {[dict exists $::units $tag]} {
      lappend modules [dict get $::units $tag]
    }
  }
  return [lsort -unique $modules]
}

set forward_tags {}
set backward_tags {}
set columns {sequential logic repair hold other total}
set rows [concat [lsort -unique [dict values $units]] {"ports and partitions only" "several units"}]
foreach module $rows {
  foreach column $columns {
    dict set by_unit $module $column 0
  }
}
set instances {}
dict for {instance module} $units {
  dict incr instances $module
}
set attributed 0
dict for {inst kind} $kind_of {
  if {$kind ni {logic port repair remap hold tie}} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    set module [dict get $units $unit]
  } else {
    set tags {}
    foreach net [output_nets $inst] {
      lappend tags {*}[forward $net]
    }
    set after [modules_of $tags]
    set module [expr {[llength $after] == 1 ? [lindex $after 0] : ""}]
    if {$module eq ""} {
      set tags {}
      foreach net [input_nets $inst] {
        lappend tags {*}[backward $net]
      }
      set before [modules_of $tags]
      if {[llength $before] == 1 && ([llength $after] == 0 || [lindex $before 0] in $after)} {
        set module [lindex $before 0]
      } elseif {[llength $after] == 0 && [llength $before] == 0} {
        set module "ports and partitions only"
      } else {
        set module "several units"
      }
    }
  }
  set column [expr {$kind in {logic repair hold} ? $kind : "other"}]
  dict set by_unit $module $column [expr {[dict get $by_unit $module $column] + 1}]
  dict set by_unit $module total [expr {[dict get $by_unit $module total] + 1}]
  if {$kind eq "logic" && [[$inst getMaster] isSequential]} {
    dict set by_unit $module sequential [expr {[dict get $by_unit $module sequential] + 1}]
  }
  incr attributed
}

say ""
say "cells by unit: logic from synthesis and the repair, hold, port, remapped and tie cells that serve it"
say [format "%-26s %9s %10s %9s %9s %9s %9s %9s %12s" unit instances sequential logic repair hold other total "per instance"]
foreach column $columns {
  dict set sums $column 0
}
foreach module $rows {
  set copies [expr {[dict exists $instances $module] ? [dict get $instances $module] : 0}]
  set values [lmap column $columns {dict get $by_unit $module $column}]
  say [format "%-26s %9s %10d %9d %9d %9d %9d %9d %12s" $module [expr {$copies ? $copies : "-"}] {*}$values \
    [expr {$copies ? [dict get $by_unit $module total] / $copies : "-"}]]
  foreach column $columns value $values {
    dict incr sums $column $value
  }
}
say [format "%-26s %9s %10d %9d %9d %9d %9d %9d" total "" {*}[dict values $sums]]
judge [expr {[dict get $sums total] == $attributed && [dict get $sums logic] == $logic}] "$level: every logic cell\
  and every repair, hold, port, remapped and tie cell is counted in one unit row\
  ([dict get $sums total] of $attributed, logic [dict get $sums logic] of $logic)"

# Whole block: the top's own cells and every copy of the partition
if {$level eq "top"} {
  set chan_placed ""
  set chan_logic ""
  if {[info exists ::env(PARTITION_REPORT)] && [file readable $::env(PARTITION_REPORT)]} {
    set text [read [open $::env(PARTITION_REPORT)]]
    regexp {figure placed_cells (\d+)} $text -> chan_placed
    regexp {figure logic_cells (\d+)} $text -> chan_logic
  }
  if {$chan_placed eq "" || $chan_logic eq "" || $partitions == 0 || ![info exists ::env(BLOCK_ESTIMATE)]} {
    give_up "whole block: no partition figures (PARTITION_REPORT), no partition in the layout or no BLOCK_ESTIMATE"
  }
  set block_placed [expr {$placed + $partitions * $chan_placed}]
  set block_logic [expr {$logic + $partitions * $chan_logic}]
  set block_estimate $::env(BLOCK_ESTIMATE)
  say ""
  say "whole block: $placed own cells and $partitions partitions of $chan_placed"
  say [format "%-44s %8s %12s" "" cells "of estimate"]
  say [format "%-44s %8d %11.1f%%" "placed cells" $block_placed [expr {100.0 * $block_placed / $block_estimate}]]
  say [format "%-44s %8d %11.1f%%" "logic from synthesis alone" $block_logic [expr {100.0 * $block_logic / $block_estimate}]]
  say [format "%-44s %8d" "first estimate of the specification" $block_estimate]
}

# Figures
say ""
say "figure placed_cells $placed"
say "figure logic_cells $logic"
say "figure back_end_cells [expr {$placed - $logic}]"
say "figure synthesized_cells $synthesized_cells"
foreach module $rows {
  if {[dict exists $instances $module]} {
    say "figure unit_cells $module [dict get $instances $module] [dict get $by_unit $module logic] [dict get $by_unit $module total]"
  }
}
say "figure shared_cells [dict get $by_unit "several units" total]"
if {$level eq "top"} {
  say "figure block_placed_cells $block_placed"
  say "figure block_logic_cells $block_logic"
}
finish
