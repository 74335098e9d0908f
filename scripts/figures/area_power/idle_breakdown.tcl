# The top's own cells by group, idle against full load, added up against the idle-power check

source [file join [file dirname [info script]] report.tcl]

foreach name {IDLE_GROUPS LOAD_GROUPS IDLE_REPORT LOAD_REPORT REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(REPORT)]
set group_keys {partition_trunk gate_trunk shared_trunk timebase config_regs config_copies config_cfg_clk
  config_shared bus0 bus1 bus2 bus3 bus_ports slot_out reset other}
set fields {cells tree_cells registers clocked full_rate sequential clock combinational leakage total}

proc text_of {file} {
  if {![file readable $file]} {
    give_up "report missing: $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^FAIL.*$} $text line]} {
    give_up "$file holds a failed check: $line"
  }
  return $text
}
proc top_cells_mw {file text} {
  if {![regexp -line {^figure top_cells_mw ([-\d.]+)$} $text -> value]} {
    give_up "no top_cells figure in $file"
  }
  return $value
}
proc inputs_line {file text} {
  if {![regexp -line {^run \w+, corner \w+, activity .*$} $text line]} {
    give_up "no run line in $file"
  }
  set parasitics [regexp -all -inline -line {^(?:top|partition) parasitics .*$|^note: no parasitics .*$} $text]
  return [list $line {*}$parasitics]
}

# One run: the groups of the session, checked against the check's own figure for the same run
proc groups_of {run groups_file check_file} {
  set text [text_of $groups_file]
  set check_text [text_of $check_file]
  set found {}
  foreach line [split $text \n] {
    if {![string match "group *" $line]} {
      continue
    }
    set values [lassign $line word key]
    if {[llength $values] != [llength $::fields] || [lsearch -not -regexp $values {^[-\d.]+$}] >= 0} {
      give_up "unparsed line in $groups_file: $line"
    }
    if {[dict exists $found $key]} {
      give_up "group $key twice in $groups_file"
    }
    foreach field $::fields value $values {
      dict set found $key $field $value
    }
  }
  foreach key $::group_keys {
    if {![dict exists $found $key]} {
      give_up "no group $key in $groups_file"
    }
  }
  if {[dict size $found] != [llength $::group_keys]} {
    give_up "groups in $groups_file not known here: [dict keys $found]"
  }

  set group_sum 0.0
  foreach key $::group_keys {
    set group_sum [expr {$group_sum + [dict get $found $key total]}]
  }
  set session_mw [top_cells_mw $groups_file $text]
  set check_mw [top_cells_mw $check_file $check_text]
  judge [expr {[inputs_line $groups_file $text] eq [inputs_line $check_file $check_text]}] \
    "$run: the same activity and parasitics as $check_file"
  judge [expr {abs($group_sum - $check_mw) <= 0.0001}] \
    "$run: groups add up to [format %.4f $group_sum] mW, the check's top cells [format %.4f $check_mw] mW (within 0.0001)"
  judge [expr {abs($session_mw - $check_mw) <= 0.0001}] \
    "$run: the session's top cells [format %.4f $session_mw] mW, the check's [format %.4f $check_mw] mW"
  return $found
}

# The check's reports must be newer than the layout and the activity, or its totals are of
# other inputs
if {[info exists ::env(INPUTS)]} {
  foreach file $::env(INPUTS) {
    if {![file readable $file]} {
      give_up "input missing: $file"
    }
    foreach report [list $::env(IDLE_REPORT) $::env(LOAD_REPORT)] {
      if {[file exists $report] && [file mtime $file] > [file mtime $report]} {
        give_up "$file is newer than $report: run the idle-power check again"
      }
    }
  }
}

set idle [groups_of idle $::env(IDLE_GROUPS) $::env(IDLE_REPORT)]
set load [groups_of "full load" $::env(LOAD_GROUPS) $::env(LOAD_REPORT)]
if {$failures} {
  finish
}

# Table in mW. Clocked registers are those whose clock pin toggles at all in the idle window,
# and the full-rate figure is their clock edges counted in core_clk cycles.
set idle_total 0.0
set load_total 0.0
foreach key $group_keys {
  set idle_total [expr {$idle_total + [dict get $idle $key total]}]
  set load_total [expr {$load_total + [dict get $load $key total]}]
}
set labels {
  partition_trunk "core_clk trunk to the partitions"
  gate_trunk      "core_clk trunk to the bus gates"
  shared_trunk    "core_clk trunk shared by groups"
  timebase        "refresh timebase"
  config_regs     "config: register file"
  config_copies   "config: copies (top_cfg_dist)"
  config_cfg_clk  "config: divider, cfg_clk, AXI"
  config_shared   "config: tree shared in config"
  bus0            "bus 0 behind its gate"
  bus1            "bus 1 behind its gate"
  bus2            "bus 2 behind its gate"
  bus3            "bus 3 behind its gate"
  bus_ports       "bus units' ungated ports"
  slot_out        "slot output registers"
  reset           "reset synchronizers and tree"
  other           "test and other"
}
set format "%-34s %8s %8s %8s %8s %8s %7s %8s %7s %6s %6s %8s"
say "idle $::env(IDLE_GROUPS), full load $::env(LOAD_GROUPS)"
say [format $format group "seq" "clock" "comb" "leak" "idle" "share" "load" "ratio" "regs" "clkd" "full"]
foreach key $group_keys {
  set row [dict get $idle $key]
  set load_mw [dict get $load $key total]
  say [format $format [dict get $labels $key] \
    [format %.4f [dict get $row sequential]] [format %.4f [dict get $row clock]] \
    [format %.4f [dict get $row combinational]] [format %.4f [dict get $row leakage]] \
    [format %.4f [dict get $row total]] [format %.1f%% [expr {100.0 * [dict get $row total] / $idle_total}]] \
    [format %.4f $load_mw] [format %.1f%% [expr {100.0 * [dict get $row total] / max(1e-12, $load_mw)}]] \
    [dict get $row registers] [dict get $row clocked] [dict get $row full_rate]]
}
say [format $format "top's own cells" "" "" "" "" [format %.4f $idle_total] "100.0%" [format %.4f $load_total] \
  [format %.1f%% [expr {100.0 * $idle_total / $load_total}]] "" "" ""]

# The shared trunk in idle, by the groups that its cells reach, and shared out over the groups
set idle_text [text_of $::env(IDLE_GROUPS)]
set signatures [regexp -all -inline -line {^shared_by (\S+) (\d+) ([\d.]+)$} $idle_text]
set shares [regexp -all -inline -line {^trunk_share (\w+) ([\d.]+)$} $idle_text]
if {![llength $signatures] || ![llength $shares]} {
  give_up "no shared trunk lines in $::env(IDLE_GROUPS)"
}
if {[llength $signatures] / 4 != [llength [regexp -all -inline -line {^shared_by .*$} $idle_text]]
    || [llength $shares] / 3 != [llength [regexp -all -inline -line {^trunk_share .*$} $idle_text]]} {
  give_up "unparsed shared trunk lines in $::env(IDLE_GROUPS)"
}
set trunk_cells 0
set trunk_mw 0.0
foreach {line signature cells power} $signatures {
  incr trunk_cells $cells
  set trunk_mw [expr {$trunk_mw + $power}]
}
judge [expr {$trunk_cells == [dict get $idle shared_trunk cells]
    && abs($trunk_mw - [dict get $idle shared_trunk total]) <= 0.0001}] \
  "the shared trunk's parts add up to its cells and power ($trunk_cells cells, [format %.4f $trunk_mw] mW)"
say "shared trunk in idle by the groups its cells reach"
say [format "%-70s %6s %8s" groups cells mW]
foreach entry [lsort -real -decreasing -index 3 [lmap {line signature cells power} $signatures {list $line $signature $cells $power}]] {
  lassign $entry line signature cells power
  say [format "%-70s %6d %8.4f" [string map {+ " "} $signature] $cells $power]
}
say "shared trunk in idle shared out by clock sinks (estimate)"
foreach {line key power} $shares {
  say [format "%-34s %8.4f" [dict get $labels $key] $power]
}

foreach key $group_keys {
  say "figure idle_${key}_mw [format %.4f [dict get $idle $key total]]"
}
finish
