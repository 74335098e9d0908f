# Misses of a layout by kind, for the ECO stages: pins over their slew, load or fanout limits, and endpoints
# that miss setup or hold in any scene. Hold misses at endpoints that match apart_pattern are counted apart.
proc eco_misses {{apart_pattern ""}} {
  set counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] setup 0 hold 0 hold_apart 0]
  foreach {kind delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max -1e-15] {
      if {$kind eq "hold" && $apart_pattern ne "" && [string match $apart_pattern [get_full_name [$path_end pin]]]} {
        dict incr counts hold_apart
      } else {
        dict incr counts $kind
      }
    }
  }
  return $counts
}

# Kinds whose count grew from one dictionary of misses to the next
proc eco_grown {before after} {
  set grown {}
  dict for {kind count} $after {
    if {$count > [dict get $before $kind]} {
      lappend grown "$kind [dict get $before $kind] -> $count"
    }
  }
  return $grown
}
