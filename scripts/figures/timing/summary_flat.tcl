# Flat timing over every mode and corner, judged for negative slack

lassign $argv report partitions

# Until the end is reached, the report says that judging stopped.
set file [open $report w]
puts $file "FLAT TIMING FAIL: judging stopped early"
close $file

set misses {}
set lines {}
set table {}
set worst {}
set boundary {}
set inputs {}

foreach argument [lrange $argv 2 end] {
  if {![regexp {^(\w+):(\w+)=(.+)$} $argument -> mode corner path]} {
    error "unparsed argument $argument"
  }
  if {![file exists $path]} {
    lappend misses "$mode $corner: no figures ($path)"
    continue
  }
  set file [open $path]
  set figures {}
  set copies {}
  foreach line [split [string trimright [read $file] \n] \n] {
    set line [split $line " "]
    set key [lindex $line 0]
    switch -- $key {
      inputs {
        lappend inputs [join [lrange $line 1 end]]
      }
      session - complete {
        dict set figures $key [lrange $line 1 end]
      }
      unannotated_drivers - setup_wns_ps - setup_tns_ps - hold_wns_ps - hold_tns_ps {
        dict set figures $key [lindex $line 1]
      }
      setup_worst_path - hold_worst_path {
        dict set figures $key [lrange $line 1 end]
      }
      boundary_setup - boundary_hold - inside_setup - inside_hold {
        lassign $line - copy slack start end
        dict set copies $copy $key [list $slack $start $end]
      }
      default {
        error "$path: unparsed line '$line'"
      }
    }
  }
  close $file
  if {![dict exists $figures complete]} {
    lappend misses "$mode $corner: session ended early ($path)"
    continue
  }
  if {[lsort -dictionary [dict keys $copies]] ne $partitions} {
    lappend misses "$mode $corner: boundary figures for {[dict keys $copies]}, expected {$partitions}"
  }

  set unannotated [lindex [dict get $figures unannotated_drivers] 0]
  if {$unannotated != 0} {
    lappend misses "$mode $corner: $unannotated loaded nets without parasitics"
  }
  foreach key {setup_wns_ps hold_wns_ps} name {setup hold} {
    set slack [dict get $figures $key]
    if {$slack < 0} {
      lappend misses [format "%s %s: %s slack %.1f ps, %s to %s" $mode $corner $name $slack \
        {*}[lrange [dict get $figures ${name}_worst_path] 1 2]]
    }
  }
  lappend table [format "%-6s %-6s %10.1f %11.1f %9.1f %10.1f %12d" $mode $corner \
    [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] \
    [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps] $unannotated]
  foreach name {setup hold} {
    lassign [dict get $figures ${name}_worst_path] slack start end
    lappend worst [format "%-6s %-6s %-5s %8.1f  %s -> %s" $mode $corner $name $slack $start $end]
  }
  dict for {copy sides} $copies {
    set row [format "%-6s %-6s %-8s" $mode $corner $copy]
    foreach name {boundary_setup boundary_hold inside_setup inside_hold} {
      if {[dict exists $sides $name]} {
        lassign [dict get $sides $name] slack start end
        append row [format " %8.1f" $slack]
        if {$slack < 0 && [string match boundary_* $name]} {
          lappend boundary [format "%-6s %-6s %-5s %8.1f  %s -> %s" $mode $corner [string range $name 9 end] $slack $start $end]
        }
      } else {
        append row [format " %8s" -]
        lappend misses "$mode $corner: no $name figure for $copy"
      }
    }
    lappend table_boundary $row
  }
}

lappend lines "Flat timing of the top with every partition copy inside it, in ps"
lappend lines ""
foreach input [lsort -unique $inputs] {
  lappend lines "Inputs: $input"
}
lappend lines ""
lappend lines [format "%-6s %-6s %10s %11s %9s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "unannotated"]
lappend lines {*}$table
lappend lines ""
lappend lines "Worst paths"
lappend lines {*}$worst
lappend lines ""
lappend lines "Worst slack of each partition copy, through its ports and inside it"
lappend lines [format "%-6s %-6s %-8s %8s %8s %8s %8s" mode corner copy "port" "port" inside inside]
lappend lines [format "%-6s %-6s %-8s %8s %8s %8s %8s" "" "" "" setup hold setup hold]
if {[info exists table_boundary]} {
  lappend lines {*}$table_boundary
}
if {[llength $boundary]} {
  lappend lines ""
  lappend lines "Failing paths across a partition boundary (worst per copy)"
  lappend lines {*}$boundary
}
lappend lines ""
if {[llength $misses]} {
  lappend lines "Misses:"
  foreach text $misses {
    lappend lines "  $text"
  }
  lappend lines "FLAT TIMING FAIL: [llength $misses] misses"
} else {
  lappend lines "FLAT TIMING PASS"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [lindex $lines end]
exit [expr {[llength $misses] > 0}]
