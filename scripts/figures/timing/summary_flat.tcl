# Flat timing over every mode and corner, judged for negative slack

lassign $argv report partitions

# Until the end is reached, the report says that judging stopped.
set file [open $report w]
puts $file "FLAT TIMING FAIL: judging stopped early"
close $file

set misses {}
set lines {}
set inputs {}
set touch {}
set sessions {}

proc touching {result} {
  return [expr {$result in {overlap abut}}]
}

# Abutted nets, from the DEF and the merged GDS
foreach argument [lrange $argv 2 end] {
  if {[regexp {^(def|gds)=(.+)$} $argument -> source path]} {
    if {![file exists $path]} {
      lappend misses "abutted nets: no $source table ($path)"
      continue
    }
    set file [open $path]
    set rows {}
    set complete 0
    foreach line [split [string trimright [read $file] \n] \n] {
      set fields [split $line \t]
      switch -glob -- [lindex $fields 0] {
        "# inputs *" {
          lappend inputs [string range [lindex $fields 0] 9 end]
        }
        pin {
          lappend rows $fields
        }
        "complete *" {
          set complete 1
        }
        default {
          error "$path: unparsed line '$line'"
        }
      }
    }
    close $file
    if {!$complete} {
      lappend misses "abutted nets: $source table ended early ($path)"
    }
    dict set touch $source $rows
  } elseif {[regexp {^(\w+):(\w+)=(.+)$} $argument -> mode corner path]} {
    lappend sessions [list $mode $corner $path]
  } else {
    error "unparsed argument $argument"
  }
}

# Each abutted net must touch in both views. The DEF table names the net, the port, the partition pin
# and the shapes; the GDS table checks the same pairs.
set counts {}
foreach source {def gds} {
  if {![dict exists $touch $source]} {
    continue
  }
  foreach row [dict get $touch $source] {
    lassign $row - net port pin
    set result [lindex $row end]
    dict incr counts "$source $result"
    if {![touching $result]} {
      lappend misses "abutted net $net: port $port and pin $pin do not touch in the [string toupper $source] ($result)"
    }
  }
}
set abutted_count [expr {[dict exists $touch def] ? [llength [dict get $touch def]] : 0}]
if {[dict exists $touch gds] && [llength [dict get $touch gds]] != $abutted_count} {
  lappend misses "abutted nets: [llength [dict get $touch gds]] pairs checked in the GDS against $abutted_count in the DEF"
}
if {[dict exists $touch def] && !$abutted_count} {
  lappend misses "abutted nets: none found in the DEF"
}

# Sessions
set table {}
set worst {}
set table_boundary {}
set boundary {}
set unannotated_lines {}
set apart_lines {}
set role_lines {}
set scan_clk_lines {}
foreach session $sessions {
  lassign $session mode corner path
  if {![file exists $path]} {
    lappend misses "$mode $corner: no figures ($path)"
    continue
  }
  set file [open $path]
  set figures {}
  set copies {}
  set roles {}
  set arrivals {}
  foreach line [split [string trimright [read $file] \n] \n] {
    set line [split $line " "]
    set key [lindex $line 0]
    switch -regexp -- $key {
      {^inputs$} {
        lappend inputs [join [lrange $line 1 end]]
      }
      {^(session|complete|unannotated_drivers|abutted_nets)$} {
        dict set figures $key [lrange $line 1 end]
      }
      {^(all|judged|apart)_(setup|hold)_(ends|wns_ps|tns_ps)$} {
        dict set figures $key [lindex $line 1]
      }
      {^(all|judged|apart)_(setup|hold)_worst_path$} {
        dict set figures $key [lrange $line 1 end]
      }
      {^role$} {
        lappend roles [lrange $line 1 end]
      }
      {^scan_clk_arrival$} {
        lappend arrivals [lrange $line 1 end]
      }
      {^(boundary|inside)_(setup|hold)$} {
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

  # Parasitics
  set names [lassign [dict get $figures unannotated_drivers] unannotated]
  if {$unannotated != 0} {
    lappend misses "$mode $corner: $unannotated loaded nets without parasitics"
    lappend unannotated_lines "$mode $corner: [join $names { }]"
  }
  lassign [dict get $figures abutted_nets] abutted bridged
  if {$abutted != $abutted_count} {
    lappend misses "$mode $corner: the session read $abutted abutted nets, the DEF has $abutted_count"
  }

  # Judged slack
  foreach name {setup hold} {
    if {![dict exists $figures judged_${name}_wns_ps]} {
      lappend misses "$mode $corner: no judged $name path"
      continue
    }
    set slack [dict get $figures judged_${name}_wns_ps]
    if {$slack < 0} {
      lappend misses [format "%s %s: %s slack %.1f ps, %s to %s" $mode $corner $name $slack \
        {*}[lrange [dict get $figures judged_${name}_worst_path] 1 2]]
    }
    lassign [dict get $figures judged_${name}_worst_path] slack start end
    lappend worst [format "%-6s %-6s %-5s %8.1f  %s -> %s" $mode $corner $name $slack $start $end]
  }
  set row [format "%-6s %-6s" $mode $corner]
  foreach key {judged_setup_wns_ps judged_setup_tns_ps judged_hold_wns_ps judged_hold_tns_ps} width {10 11 9 10} {
    append row [format " %*s" $width [expr {[dict exists $figures $key] ? [format %.1f [dict get $figures $key]] : "-"}]]
  }
  append row [format " %12d %8d" $unannotated $bridged]
  lappend table $row

  # Set apart: only shift has a library role for its end pins
  set apart_ends 0
  foreach name {setup hold} {
    incr apart_ends [dict get $figures apart_${name}_ends]
  }
  if {$mode eq "shift"} {
    if {![llength $roles]} {
      lappend misses "$mode $corner: no role of any end pin"
    }
    if {![llength $arrivals]} {
      lappend misses "$mode $corner: no scan_clk arrival at scan flops"
    }
    foreach name {setup hold} {
      if {[dict get $figures apart_${name}_ends]} {
        lassign [dict get $figures apart_${name}_worst_path] slack start end
        lappend apart_lines [format "%-6s %-6s %-5s %6d ends, worst %8.1f, total %11.1f  %s -> %s" $mode $corner $name \
          [dict get $figures apart_${name}_ends] $slack [dict get $figures apart_${name}_tns_ps] $start $end]
      }
    }
    foreach role [lsort -index 0 $roles] {
      lassign $role side kind judged cell_pin held ends failing slack start end
      lappend role_lines [format "%-6s %-5s %-10s %-6s %-34s %-9s %6d %5d %8.1f  %s -> %s" $corner $side $kind \
        [expr {$judged ? "judged" : "apart"}] $cell_pin $held $ends $failing $slack $start $end]
    }
    set top_mean ""
    foreach arrival $arrivals {
      lassign $arrival owner - - late_mean
      if {$owner eq "cseq_top"} {
        set top_mean $late_mean
      }
    }
    foreach arrival [lsort -dictionary -index 0 $arrivals] {
      lassign $arrival owner count early_mean late_mean late_min late_max deviation
      set offset [expr {$top_mean eq "" ? "-" : [format %+.1f [expr {$late_mean - $top_mean}]]}]
      lappend scan_clk_lines [format "%-6s %-9s %7d %8.1f %8.1f %8.1f %8.1f %7.1f %8s" $corner $owner $count $early_mean \
        $late_mean $late_min $late_max $deviation $offset]
    }
  } elseif {$apart_ends} {
    lappend misses "$mode $corner: $apart_ends end pins set apart in a mode that judges them all"
  }

  # Each copy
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
lappend lines "Abutted nets"
lappend lines "The PHY abuts each partition's south edge, so every port there joins its partition pin with no top"
lappend lines "wire. Each top port shape must touch its pin shape on the same layer, in the DEF with the partition's"
lappend lines "LEF and in the merged GDS. A net that touches in both is timed as zero length between port and pin:"
lappend lines "the bridge file joins the top port to the partition's own wire from its SPEF, so the net keeps its"
lappend lines "wire from the pin to the partition's port buffer."
foreach source {def gds} name {"DEF and LEF" "merged GDS"} {
  set parts {}
  dict for {key count} $counts {
    if {[lindex $key 0] eq $source} {
      lappend parts "$count [lindex $key 1]"
    }
  }
  lappend lines [format "  %-12s %s" "$name:" [expr {[llength $parts] ? [join $parts {, }] : "not checked"}]]
}

lappend lines ""
lappend lines "Judged slack (every end pin in func, what shift uses in shift)"
lappend lines [format "%-6s %-6s %10s %11s %9s %10s %12s %8s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "unannotated" "bridged"]
lappend lines {*}$table
lappend lines ""
lappend lines "Worst judged paths"
lappend lines {*}$worst

lappend lines ""
lappend lines "Set apart in shift"
lappend lines "The tester holds scan_en and test_mode at 1 for the whole shift. A scan flop then stores SI, so its D"
lappend lines "pin cannot change what it stores, and a clock gate passes the clock whatever its enable. Checks on"
lappend lines "such pins are listed here and not judged. Each pin's role comes from its cell's next-state function in"
lappend lines "the Liberty file, with the constants that the mode's case analysis puts on the cell's other pins."
lappend lines "Functional output ports are set apart too, since the tester samples only scan_out in shift, and so"
lappend lines "is a memory that no judged end pin reads. Scan links, lockup latches, flops without a scan"
lappend lines "multiplexer, resets and the scan ports are judged."
lappend lines {*}$apart_lines
lappend lines ""
lappend lines [format "%-6s %-5s %-10s %-6s %-34s %-9s %6s %5s %8s  %s" corner side role "" "cell/pin" held ends fail worst \
  "worst path"]
lappend lines {*}$role_lines

lappend lines ""
lappend lines "scan_clk arrival at the scan flops of each level in shift, and the offset of each partition's late"
lappend lines "mean from the top's"
lappend lines [format "%-6s %-9s %7s %8s %8s %8s %8s %7s %8s" corner level flops "early" "late" "late" "late" "late" offset]
lappend lines [format "%-6s %-9s %7s %8s %8s %8s %8s %7s %8s" "" "" "" mean mean min max "sigma" ""]
lappend lines {*}$scan_clk_lines

lappend lines ""
lappend lines "Worst judged slack of each partition copy, through its ports and inside it"
lappend lines [format "%-6s %-6s %-8s %8s %8s %8s %8s" mode corner copy "port" "port" inside inside]
lappend lines [format "%-6s %-6s %-8s %8s %8s %8s %8s" "" "" "" setup hold setup hold]
lappend lines {*}$table_boundary
if {[llength $boundary]} {
  lappend lines ""
  lappend lines "Failing judged paths across a partition boundary (worst per copy)"
  lappend lines {*}$boundary
}
if {[llength $unannotated_lines]} {
  lappend lines ""
  lappend lines "Nets without parasitics"
  lappend lines {*}$unannotated_lines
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
