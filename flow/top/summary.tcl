# One-line summary of a stage

# The PHY pins of a partition are wired straight to the top's ports, with no cell of the top in between,
# so their hold is judged against the partition's view and reported apart.
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set own_hold ""
  set phy_hold ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[string match u_chan*/phy_* $endpoint]} {
      if {$phy_hold eq ""} {
        set phy_hold $slack
      }
    } elseif {$own_hold eq ""} {
      set own_hold $slack
    }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps, PHY feed-through hold %.1f ps, %d cells, %.1f um2" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    $own_hold $phy_hold $cells $area]
}
