# Flat timing of the top with every partition copy inside it

source [file dirname [info script]]/load.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set figures [open $::env(OUT).figures w]
puts $figures "session $mode $corner"
puts $figures "inputs $::env(NETLISTS) $::env(SPEF) $::env(PARTITION_SPEF)"
puts $figures "unannotated_drivers [llength $unannotated] [lrange $unannotated 0 9]"

# Whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "setup_tns_ps %.1f" $setup_tns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures [format "hold_tns_ps %.1f" $hold_tns]

# Worst path of each side, with its ends
foreach side {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no constrained $name path"
  }
  puts $figures [format "%s_worst_path %.1f %s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Paths through each partition's ports
foreach partition $partitions {
  set ports [get_pins $partition/*]
  foreach side {max min} name {setup hold} {
    set path [lindex [find_timing_paths -through $ports -path_delay $side -sort_by_slack -group_path_count 1] 0]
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
    set path [lindex [find_timing_paths -from [dict get $clock_pins $partition] -to [dict get $data_pins $partition] \
      -path_delay $side -sort_by_slack -group_path_count 1] 0]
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

puts $figures "complete"
close $figures

# Clock arrival at every sink, for the clock figures
source [file dirname [info script]]/sinks.tcl
