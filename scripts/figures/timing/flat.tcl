# Flat timing of the top with every partition copy inside it

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/sequential.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set set_apart [expr {[info exists ::env(SET_APART)] && $::env(SET_APART)}]
set figures [open $::env(OUT).figures w]
puts $figures "session $mode $corner"
set inputs [list {*}$::env(NETLISTS) $::env(SPEF) $::env(PARTITION_SPEF)]
if {[info exists ::env(BRIDGE_SPEF)]} {
  lappend inputs $::env(BRIDGE_SPEF)
}
puts $figures "inputs $inputs"
puts $figures "unannotated_drivers [llength $unannotated] [join $unannotated " "]"
puts $figures "abutted_nets [dict size $abutted] [dict size $bridged]"

# Role of a timing check's end pin, from the library's view of its cell: whether the value that the
# cell stores can follow the pin while the case analysis holds the cell's other pins. With SET_APART,
# pins that cannot change what is stored, functional ports and memory pins are set apart, and scan
# ports, scan links, latches, other flops and resets are judged.
set roles {}
set pin_roles {}
set memory_read {}
proc end_role {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::pin_roles $name]} {
    set role [find_role $pin]
    if {!$::set_apart} {
      lset role 2 1
    }
    dict set ::pin_roles $name $role
  }
  return [dict get $::pin_roles $name]
}

proc find_role {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    foreach pattern $::env(SCAN_PORTS) {
      if {[string match $pattern $name]} {
        return [list "port -" scan_port 1]
      }
    }
    return [list "port -" port 0]
  }
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {![dict exists $::sequential $reference]} {
    # A memory is set apart only while no judged end pin reads it
    if {[get_property [get_lib_cells */$reference] is_memory]} {
      set cell_name [get_full_name $cell]
      if {![dict exists $::memory_read $cell_name]} {
        # Until its readers are known it counts as unread, which ends the search where a memory
        # reads itself through its read-modify-write path
        dict set ::memory_read $cell_name 0
        set read 0
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach reader [get_fanout -from $outputs -endpoints_only -flat] {
          if {[lindex [end_role $reader] 2]} {
            set read 1
            break
          }
        }
        dict set ::memory_read $cell_name $read
      }
      return [list "$reference/* -" memory [dict get $::memory_read $cell_name]]
    }
    return [list "$reference/$lib_pin -" other 1]
  }
  set fields [dict get $::sequential $reference]
  if {[dict exists $fields async] && $lib_pin in [expression_pins [join [dict get $fields async]]]} {
    return [list "$reference/$lib_pin -" reset 1]
  }
  set data [dict get $fields data]
  if {$lib_pin ni [expression_pins $data]} {
    return [list "$reference/$lib_pin -" other 1]
  }
  set constants {}
  set held {}
  foreach other [expression_pins $data] {
    if {$other eq $lib_pin} {
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$other]]
    if {$value in {0 1}} {
      dict set constants $other $value
      lappend held "$other=$value"
    }
  }
  set key "$reference/$lib_pin [expr {[llength $held] ? [join $held ,] : "-"}]"
  if {![dict exists $::roles $key]} {
    set kind [dict get $fields kind]
    set scan [scan_cell_pins $reference]
    if {![stored_follows $reference $lib_pin $constants]} {
      dict set ::roles $key [list $key ignored 0]
    } elseif {[llength $scan] && $lib_pin eq [lindex $scan 2]} {
      dict set ::roles $key [list $key scan_link 1]
    } elseif {$kind eq "latch"} {
      dict set ::roles $key [list $key latch_data 1]
    } elseif {$kind eq "gate"} {
      dict set ::roles $key [list $key gate_enable 1]
    } else {
      dict set ::roles $key [list $key data 1]
    }
  }
  return [dict get $::roles $key]
}

# Every end pin once, with its worst path of each side
set path_limit 1000000
foreach side {max min} name {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] >= $path_limit} {
    error "more than $path_limit end pins for $name"
  }
  if {![llength $paths]} {
    error "no constrained $name path"
  }
  set seen {}
  set groups {}
  foreach kind {all judged apart} {
    set end_worst($kind) {}
    set end_total($kind) 0.0
    set end_count($kind) 0
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    set slack [get_property $path slack]
    lassign [end_role $pin] key role judged
    set kinds [list all [expr {$judged ? "judged" : "apart"}]]
    set ends [list $slack [get_full_name [get_property $path startpoint]] $pin_name]
    foreach kind $kinds {
      incr end_count($kind)
      if {$end_worst($kind) eq ""} {
        set end_worst($kind) $ends
      }
      if {$slack < 0} {
        set end_total($kind) [expr {$end_total($kind) + $slack}]
      }
    }
    set group "$role\t$judged\t$key"
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0 {*}$ends]
    }
    set row [dict get $groups $group]
    lset row 0 [expr {[lindex $row 0] + 1}]
    if {$slack < 0} {
      lset row 1 [expr {[lindex $row 1] + 1}]
    }
    dict set groups $group $row
  }
  foreach kind {all judged apart} {
    puts $figures [format "%s_%s_ends %d" $kind $name $end_count($kind)]
    if {$end_count($kind)} {
      puts $figures [format "%s_%s_wns_ps %.1f" $kind $name [lindex $end_worst($kind) 0]]
      puts $figures [format "%s_%s_tns_ps %.1f" $kind $name $end_total($kind)]
      puts $figures [format "%s_%s_worst_path %.1f %s %s" $kind $name {*}$end_worst($kind)]
    }
  }
  if {$set_apart} {
    dict for {group row} $groups {
      lassign [split $group \t] role judged key
      puts $figures [format "role %s %s %d %s %d %d %.1f %s %s" $name $role $judged $key {*}$row]
    }
  }
}

# Worst judged path through a set of pins, or the worst judged path inside a set of ends
proc worst_judged {side args} {
  for {set limit 64} {$limit <= 65536} {set limit [expr {$limit * 8}]} {
    set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count $limit -endpoint_path_count 1]
    foreach path $paths {
      if {[lindex [end_role [get_property $path endpoint]] 2]} {
        return $path
      }
    }
    if {[llength $paths] < $limit} {
      return ""
    }
  }
  error "no judged path among the first 65536"
}

# Paths through each partition's ports
foreach partition $partitions {
  set ports [get_pins $partition/*]
  foreach side {max min} name {setup hold} {
    set path [worst_judged $side -through $ports]
    if {$path eq ""} {
      error "no constrained $name path through the ports of $partition"
    }
    puts $figures [format "boundary_%s %s %.1f %s %s" $name $partition [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Paths that start and end inside one copy
set clock_pins {}
set data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp "^($::env(PARTITION_PREFIX)\\d+)/" [get_full_name $pin] -> partition]} {
    dict lappend clock_pins $partition $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[regexp "^($::env(PARTITION_PREFIX)\\d+)/" [get_full_name $pin] -> partition]} {
    dict lappend data_pins $partition $pin
  }
}
foreach partition $partitions {
  foreach side {max min} name {setup hold} {
    set path [worst_judged $side -from [dict get $clock_pins $partition] -to [dict get $data_pins $partition]]
    if {$path eq ""} {
      error "no constrained $name path inside $partition"
    }
    puts $figures [format "inside_%s %s %.1f %s %s" $name $partition [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Path reports
set boundary [get_pins -of_objects [get_cells $partitions]]
set report $::env(OUT).rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $boundary -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1 >> $report
if {$set_apart} {
  foreach side {max min} {
    set path [worst_judged $side]
    if {$path ne ""} {
      report_checks -to [get_property $path endpoint] -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $report
    }
  }
}
if {[info exists ::env(PHY_EXAMPLE)]} {
  report_checks -from [get_ports $::env(PHY_EXAMPLE)] -path_delay min -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $report
}

# Clock arrival at every sink, for the clock figures
source [file dirname [info script]]/sinks.tcl

# scan_clk at the scan flops of each level, early and late arrival. Scan flops are those whose cell
# the library gives a scan multiplexer.
if {$mode eq "shift"} {
  set file [open $::env(SINKS)]
  set arrivals {}
  foreach line [split [read $file] \n] {
    lassign [split $line \t] kind clock owner sink_kind name early late
    if {$kind ne "sink" || $clock ne "scan_clk" || $sink_kind ne "register"} {
      continue
    }
    set cell [get_cells [string range $name 0 [string last / $name]-1]]
    if {[llength [scan_cell_pins [get_property $cell ref_name]]]} {
      dict lappend arrivals $owner [list $early $late]
    }
  }
  close $file
  if {![dict size $arrivals]} {
    error "no scan flop reached by scan_clk"
  }
  dict for {owner times} $arrivals {
    set count [llength $times]
    set early_sum 0.0
    set late_sum 0.0
    set late_square 0.0
    set late_min Inf
    set late_max -Inf
    foreach time $times {
      lassign $time early late
      set early_sum [expr {$early_sum + $early}]
      set late_sum [expr {$late_sum + $late}]
      set late_square [expr {$late_square + $late * $late}]
      set late_min [expr {min($late_min, $late)}]
      set late_max [expr {max($late_max, $late)}]
    }
    set late_mean [expr {$late_sum / $count}]
    set deviation [expr {sqrt(max(0.0, $late_square / $count - $late_mean * $late_mean))}]
    puts $figures [format "scan_clk_arrival %s %d %.1f %.1f %.1f %.1f %.1f" $owner $count \
      [expr {$early_sum / $count}] $late_mean $late_min $late_max $deviation]
  }
}

puts $figures "complete"
close $figures
