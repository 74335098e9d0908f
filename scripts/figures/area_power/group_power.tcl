# Power of the top's own standard cells by group, under one activity dump

source [file join [file dirname [info script]] report.tcl]

foreach name {LIBS SRAM_LIB TECH_LEF CELL_LEFS SRAM_LEF TOP_NETLIST CHAN_NETLIST SDC TOP_SPEF CHAN_SPEF
    VCD SCOPE RUN CORNER THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(REPORT)]
set top_spef [expr {$::env(TOP_SPEF) eq "NONE" ? "" : $::env(TOP_SPEF)}]
set chan_spef [expr {$::env(CHAN_SPEF) eq "NONE" ? "" : $::env(CHAN_SPEF)}]
foreach file [list {*}$::env(LIBS) $::env(SRAM_LIB) $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SRAM_LEF) \
    $::env(TOP_NETLIST) $::env(CHAN_NETLIST) $::env(SDC) $::env(VCD) {*}$top_spef {*}$chan_spef] {
  if {![file readable $file]} {
    give_up "input missing: $file"
  }
}

# Design, parasitics and activity, read as the idle-power check reads them
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CHAN_NETLIST)
link_design cseq_top -hier
read_sdc $::env(SDC)
say "run $::env(RUN), corner $::env(CORNER), activity $::env(VCD)"

set partitions {}
for {set index 0} {$index < 8} {incr index} {
  set cell [sta::find_instance u_chan$index]
  if {$cell ne "NULL" && $cell ne "" && [string match cseq_chan* [get_property $cell ref_name]]} {
    lappend partitions u_chan$index
  }
}
if {[llength $partitions] != 8} {
  give_up "partitions found: [llength $partitions] of 8"
}
if {$top_spef eq ""} {
  say "note: no parasitics for the top's own nets, only pin loads"
} else {
  read_spef $top_spef
  say "top parasitics $top_spef"
}
if {$chan_spef eq ""} {
  say "note: no parasitics for the partitions' nets, only pin loads"
} else {
  foreach partition $partitions {
    read_spef -path $partition $chan_spef
  }
  say "partition parasitics $chan_spef, for each copy"
}
read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  give_up "no annotation count from the activity: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
judge [expr {$annotated_pct >= 95.0}] \
  "pins with activity from the dump: $annotated of [expr {$annotated + $missing}] ([format %.1f $annotated_pct]%), at least 95%"

# The top's own leaf cells, and the kind of each
set top_cells {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set cell [$iterator next]
  if {[$cell is_leaf]} {
    lappend top_cells $cell
  }
}
$iterator finish
set registers {}
foreach cell [all_registers -cells] {
  dict set registers $cell 1
}
set kind {}
foreach cell $top_cells {
  if {[string match fakeram* [[$cell liberty_cell] name]]} {
    dict set kind $cell sram
  } elseif {[dict exists $registers $cell]} {
    dict set kind $cell register
  } elseif {[get_property $cell is_clock_gate]} {
    dict set kind $cell gate
  } else {
    dict set kind $cell logic
  }
}
say "top cells: [llength $top_cells], of which [dict size [dict filter $kind value register]] registers and latches,\
  [dict size [dict filter $kind value gate]] clock gates and [dict size [dict filter $kind value sram]] SRAMs"

# Partition pins by the top net that meets them. A net's own pin list runs on into the partition
# and leaves the partition pin out, so the partition pins are looked up here instead.
set partition_loads {}
set partition_drivers {}
set top [sta::top_instance]
foreach partition $partitions {
  set iterator [[sta::find_instance $partition] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend partition_loads [get_full_name $net] $pin
    } else {
      dict lappend partition_drivers [get_full_name $net] $pin
    }
  }
  $iterator finish
}

# Loads and drivers of a net at the top level, as pairs of type and pin: a pin of one of our
# cells, a partition pin or a port
proc net_pins {net wanted} {
  set found {}
  set partition_pins [expr {$wanted eq "load" ? $::partition_loads : $::partition_drivers}]
  if {[dict exists $partition_pins [get_full_name $net]]} {
    foreach pin [dict get $partition_pins [get_full_name $net]] {
      lappend found partition $pin
    }
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_top_level_port]} {
      if {[$pin is_$wanted]} {
        lappend found port $pin
      }
    } elseif {![$pin is_hierarchical] && [[$pin instance] parent] eq $::top && [$pin is_$wanted]} {
      lappend found cell $pin
    }
  }
  $iterator finish
  return $found
}
proc loads {net} {
  return [net_pins $net load]
}
proc drivers {net} {
  return [net_pins $net driver]
}
proc port_net {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no port $name"
  }
  return [[$pin term] net]
}
proc output_nets {cell} {
  set nets {}
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {[$pin is_driver] && $net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  $iterator finish
  return $nets
}
proc input_nets {cell} {
  set nets {}
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {[$pin is_load] && $net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  $iterator finish
  return $nets
}
proc is_clock_input {pin} {
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && [get_property $port is_clock]}]
}

# Clock network. Every cell that a clock passes through, from the clock sources of the
# constraints, is a clock-tree cell. The divided clock is traced from its flop's output rather
# than from its source buffer, so that the forwarded copy and its buffers count too. scan_clk is
# traced last and keeps only the cells that no functional clock reaches.
set clock_cells {}
set clock_domain {}
proc trace_clock {net domain} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach {type pin} [loads $net] {
      if {$type ne "cell"} {
        continue
      }
      set cell [$pin instance]
      set cell_kind [dict get $::kind $cell]
      if {$cell_kind in {register sram} || [dict exists $::clock_cells $cell]} {
        continue
      }
      if {$cell_kind eq "gate" && ![is_clock_input $pin]} {
        continue
      }
      dict set ::clock_cells $cell 1
      dict set ::clock_domain $cell $domain
      lappend pending {*}[output_nets $cell]
    }
  }
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_name $clock] $source
  }
}
foreach {clock source} $sources {
  if {[$source is_top_level_port]} {
    if {[get_property $source direction] eq "input"} {
      trace_clock [port_net [get_full_name $source]] $clock
    }
    continue
  }
  set cell [$source instance]
  while {[dict get $kind $cell] eq "logic"} {
    set inputs [input_nets $cell]
    if {[llength $inputs] != 1} {
      break
    }
    lassign [drivers [lindex $inputs 0]] type pin
    if {$type ne "cell"} {
      break
    }
    set cell [$pin instance]
  }
  if {[dict get $kind $cell] eq "logic"} {
    dict set clock_cells $cell 1
    dict set clock_domain $cell $clock
  }
  foreach net [output_nets $cell] {
    trace_clock $net $clock
  }
}
trace_clock [port_net scan_clk] scan_clk
foreach clock [lsort -unique [dict values $clock_domain]] {
  say "clock-tree cells traced from $clock: [llength [dict filter $clock_domain value $clock]]"
}

# Groups of registers, SRAMs and clock gates. What stands behind a bus gate goes with that bus;
# the rest goes by the RTL instance names, which synthesis keeps for these cells.
set bus_gates {}
for {set bus 0} {$bus < 4} {incr bus} {
  set gate [sta::find_instance u_clk_rst/u_gate_bus$bus/u_icg]
  if {$gate eq "NULL" || $gate eq "" || [dict get $kind $gate] ne "gate"} {
    give_up "bus gate $bus not found"
  }
  dict set bus_gates $gate $bus
}
set group {}
dict for {gate bus} $bus_gates {
  dict set group $gate gate_trunk
  set pending [output_nets $gate]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach {type pin} [loads $net] {
      if {$type ne "cell"} {
        continue
      }
      set cell [$pin instance]
      if {[dict exists $group $cell]} {
        continue
      }
      if {[dict get $kind $cell] in {register sram}} {
        dict set group $cell bus$bus
      } elseif {[dict exists $clock_cells $cell]} {
        lappend pending {*}[output_nets $cell]
      }
    }
  }
}
set name_rules {
  {^u_timebase/}                                timebase
  {^u_regs/}                                    config_regs
  {^u_dist/}                                    config_copies
  {^u_axi/}                                     config_cfg_clk
  {^u_clk_rst/u_cfg_div/}                       config_cfg_clk
  {^u_clk_rst/(u_core_rst|u_cfg_rst|core_rst)}  reset
  {^u_clk_rst/bus_on}                           bus_ports
  {^u_(track|sched)[0-9]+/}                     bus_ports
  {^u_slot_out/g_slot}                          slot_out
}
foreach cell $top_cells {
  if {[dict get $kind $cell] ni {register sram gate} || [dict exists $group $cell]} {
    continue
  }
  set name [get_full_name $cell]
  dict set group $cell other
  foreach {pattern key} $name_rules {
    if {[regexp $pattern $name]} {
      dict set group $cell $key
      break
    }
  }
}

# Clock-tree cells by the sinks their fanout reaches: partition core_clk pins, the bus gates, or
# registers, SRAMs and other gates of one group. A cell whose cone reaches several groups is the
# shared trunk. The cfg_clk tree goes with the configuration path whatever it reaches, and the
# test clock's own buffers with the rest.
set cone {}
set partition_sinks {}
proc sink_key {type pin} {
  switch $type {
    port {
      return [expr {[get_full_name $pin] eq "cfg_clk_out" ? "config_cfg_clk" : "other"}]
    }
    partition {
      if {[string match */core_clk [get_full_name $pin]]} {
        dict set ::partition_sinks [get_full_name $pin] 1
        return partition_trunk
      }
      return other
    }
  }
  set cell [$pin instance]
  switch [dict get $::kind $cell] {
    sram {
      return [dict get $::group $cell]
    }
    register -
    gate {
      if {[is_clock_input $pin]} {
        return [dict get $::group $cell]
      }
    }
  }
  return ""
}
proc cone_of {cell} {
  if {[dict exists $::cone $cell]} {
    return [dict get $::cone $cell]
  }
  dict set ::cone $cell {}
  set keys {}
  foreach net [output_nets $cell] {
    foreach {type pin} [loads $net] {
      if {$type eq "cell" && [dict exists $::clock_cells [$pin instance]] && ![dict exists $::bus_gates [$pin instance]]} {
        lappend keys {*}[cone_of [$pin instance]]
      } else {
        set key [sink_key $type $pin]
        if {$key ne ""} {
          lappend keys $key
        }
      }
    }
  }
  set keys [lsort -unique $keys]
  dict set ::cone $cell $keys
  return $keys
}
interp recursionlimit {} 20000
proc family {key} {
  return [expr {[string match config_* $key] ? "config" : $key}]
}
set data_cells {}
dict for {cell ignored} $clock_cells {
  if {[dict get $kind $cell] eq "gate"} {
    continue
  }
  set keys [cone_of $cell]
  set families [lsort -unique [lmap key $keys {family $key}]]
  if {[llength $keys] == 0} {
    lappend data_cells $cell
  } elseif {[dict get $clock_domain $cell] eq "scan_clk"} {
    dict set group $cell other
  } elseif {[dict get $clock_domain $cell] in {cfg_clk cfg_clk_out}} {
    dict set group $cell config_cfg_clk
  } elseif {[llength $keys] == 1} {
    dict set group $cell [lindex $keys 0]
  } elseif {$families eq "config"} {
    dict set group $cell config_shared
  } else {
    dict set group $cell shared_trunk
  }
}

# Other gates go with the registers they clock, lockup latches aside, and the tree behind every
# gate with its gate
proc mark_behind {gate key} {
  set pending [output_nets $gate]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach {type pin} [loads $net] {
      set cell [expr {$type eq "cell" ? [$pin instance] : ""}]
      if {$cell ne "" && [dict exists $::clock_cells $cell] && [dict get $::kind $cell] ne "gate"} {
        dict set ::group $cell $key
        lappend pending {*}[output_nets $cell]
      }
    }
  }
}
dict for {cell ignored} $clock_cells {
  if {[dict get $kind $cell] ne "gate"} {
    continue
  }
  if {[dict exists $bus_gates $cell]} {
    mark_behind $cell bus[dict get $bus_gates $cell]
    continue
  }
  set keys [lsearch -all -inline -not -exact [cone_of $cell] other]
  if {[llength $keys] == 1} {
    dict set group $cell [lindex $keys 0]
  }
  mark_behind $cell [dict get $group $cell]
}

judge [expr {[dict size $partition_sinks] == 8}] \
  "core_clk pins of the partitions reached by the core_clk tree: [dict size $partition_sinks] of 8"

# A cell on a clock net whose fanout reaches no clock pin is logic (the divider's feedback)
foreach cell $data_cells {
  dict unset clock_cells $cell
  dict unset group $cell
  say "on a clock net but reaching no clock pin, counted as logic: [get_full_name $cell]"
}

# Logic goes with the registers it feeds. Where it feeds several groups, or only ports and
# partition pins, it goes with the registers that feed it, and where that is mixed too, to other.
set ends {}
set starts {}
proc end_keys {net} {
  if {[dict exists $::ends $net]} {
    return [dict get $::ends $net]
  }
  dict set ::ends $net {}
  set keys {}
  foreach {type pin} [loads $net] {
    if {$type ne "cell"} {
      continue
    }
    set cell [$pin instance]
    set cell_kind [dict get $::kind $cell]
    if {$cell_kind in {register sram}} {
      lappend keys [dict get $::group $cell]
    } elseif {$cell_kind eq "gate"} {
      lappend keys [expr {[dict exists $::bus_gates $cell] ? "bus_ports" : [dict get $::group $cell]}]
    } elseif {[dict exists $::clock_cells $cell]} {
      lappend keys other
    } else {
      foreach next [output_nets $cell] {
        lappend keys {*}[end_keys $next]
      }
    }
  }
  set keys [lsort -unique $keys]
  dict set ::ends $net $keys
  return $keys
}
proc start_keys {net} {
  if {[dict exists $::starts $net]} {
    return [dict get $::starts $net]
  }
  dict set ::starts $net {}
  set keys {}
  foreach {type pin} [drivers $net] {
    if {$type ne "cell"} {
      continue
    }
    set cell [$pin instance]
    set cell_kind [dict get $::kind $cell]
    if {$cell_kind in {register sram}} {
      lappend keys [dict get $::group $cell]
    } elseif {$cell_kind eq "logic" && ![dict exists $::clock_cells $cell]} {
      foreach previous [input_nets $cell] {
        lappend keys {*}[start_keys $previous]
      }
    }
  }
  set keys [lsort -unique $keys]
  dict set ::starts $net $keys
  return $keys
}
foreach cell $top_cells {
  if {[dict exists $group $cell]} {
    continue
  }
  set keys {}
  foreach net [output_nets $cell] {
    lappend keys {*}[end_keys $net]
  }
  set keys [lsort -unique $keys]
  if {[llength $keys] != 1} {
    set keys {}
    foreach net [input_nets $cell] {
      lappend keys {*}[start_keys $net]
    }
    set keys [lsort -unique $keys]
  }
  dict set group $cell [expr {[llength $keys] == 1 ? [lindex $keys 0] : "other"}]
}

# Power of each cell, kept from the design's sum as in the idle-power check
with_output_to_variable design_groups { report_power }
foreach line [split $design_groups \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)} $line]} {
    say $line
  }
}
array set scene_keys {}
set scene [sta::parse_scene scene_keys]
set core_clk_pin [sta::find_pin core_clk]
if {$core_clk_pin eq "NULL" || $core_clk_pin eq ""} {
  give_up "no core_clk port"
}
set full_rate [lindex [get_property $core_clk_pin activity] 0]
if {![string is double -strict $full_rate] || $full_rate <= 0.0} {
  give_up "no activity on the core_clk port"
}
set group_keys {partition_trunk gate_trunk shared_trunk timebase config_regs config_copies config_cfg_clk
  config_shared bus0 bus1 bus2 bus3 bus_ports slot_out reset other}
set sums {}
foreach key [list {*}$group_keys sram] {
  dict set sums $key {cell_count 0 tree_count 0 register_count 0 clocked_count 0 full_rate_count 0.0
    sequential 0.0 clock 0.0 combinational 0.0 leakage 0.0 total 0.0}
}
proc add {key field value} {
  dict set ::sums $key $field [expr {[dict get $::sums $key $field] + $value}]
}
set cell_power {}
set top_sum 0.0
set unknown {}
set unclocked {}
foreach cell $top_cells {
  set key [dict get $group $cell]
  set cell_kind [dict get $kind $cell]
  if {$cell_kind eq "sram"} {
    set key sram
  } elseif {$key ni $group_keys} {
    lappend unknown "[get_full_name $cell] ($key)"
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  dict set cell_power $cell $total
  if {$cell_kind eq "register"} {
    set part sequential
  } elseif {[dict exists $clock_cells $cell]} {
    set part clock
    add $key tree_count 1
  } else {
    set part combinational
  }
  add $key cell_count 1
  add $key $part [expr {$internal + $switching}]
  add $key leakage $leakage
  add $key total $total
  if {$key ne "sram"} {
    set top_sum [expr {$top_sum + $total}]
  }
  if {$cell_kind ne "register"} {
    continue
  }

  # Clock edges that reach the register, against core_clk's own
  set density ""
  set iterator [$cell pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && [is_clock_input $pin]} {
      set density [lindex [get_property $pin activity] 0]
    }
  }
  $iterator finish
  if {![string is double -strict $density]} {
    lappend unclocked [get_full_name $cell]
    continue
  }
  add $key register_count 1
  add $key clocked_count [expr {$density > 0.0}]
  add $key full_rate_count [expr {$density / $full_rate}]
}
judge [expr {[llength $unclocked] == 0}] "every top register with the activity of its clock pin\
  ([llength $unclocked] without: [lrange $unclocked 0 4])"
judge [expr {[llength $unknown] == 0}] "every top cell in a group ([llength $unknown] without: [lrange $unknown 0 4])"

# The shared trunk by the groups that each of its cells reaches, and its power shared out over
# the groups by their clock sinks below each cell. The share is an estimate, since a sink far
# out costs more trunk than one near the root.
proc sinks_of {cell} {
  if {[dict exists $::sink_counts $cell]} {
    return [dict get $::sink_counts $cell]
  }
  set counts {}
  foreach net [output_nets $cell] {
    foreach {type pin} [loads $net] {
      if {$type eq "cell" && [dict exists $::clock_cells [$pin instance]] && ![dict exists $::bus_gates [$pin instance]]} {
        dict for {key count} [sinks_of [$pin instance]] {
          dict incr counts $key $count
        }
      } else {
        set key [sink_key $type $pin]
        if {$key ne ""} {
          dict incr counts $key
        }
      }
    }
  }
  dict set ::sink_counts $cell $counts
  return $counts
}
proc accumulate {name key value} {
  upvar #0 $name table
  if {![dict exists $table $key]} {
    dict set table $key 0.0
  }
  dict set table $key [expr {[dict get $table $key] + $value}]
}
set sink_counts {}
set signature_cells {}
set signature_power {}
set shares {}
dict for {cell key} $group {
  if {$key ne "shared_trunk"} {
    continue
  }
  set counts [sinks_of $cell]
  set signature [join [lsort -unique [lmap name [dict keys $counts] {family $name}]] +]
  if {$signature eq ""} {
    set signature none
  }
  dict incr signature_cells $signature
  accumulate signature_power $signature [dict get $cell_power $cell]
  set all [tcl::mathop::+ {*}[dict values $counts]]
  dict for {name count} $counts {
    accumulate shares $name [expr {[dict get $cell_power $cell] * $count / double($all)}]
  }
}

# Figures in mW. A group's parts add up to its total, and the groups to the top's own cells.
proc mw {watts} {
  return [format %.6f [expr {1000.0 * $watts}]]
}
say "columns: group cells tree_cells registers clocked full_rate sequential_mw clock_mw combinational_mw leakage_mw total_mw"
set group_sum 0.0
set worst_part_error 0.0
foreach key $group_keys {
  set row [dict get $sums $key]
  say "group $key [dict get $row cell_count] [dict get $row tree_count] [dict get $row register_count]\
    [dict get $row clocked_count] [format %.1f [dict get $row full_rate_count]] [mw [dict get $row sequential]]\
    [mw [dict get $row clock]] [mw [dict get $row combinational]] [mw [dict get $row leakage]] [mw [dict get $row total]]"
  set group_sum [expr {$group_sum + [dict get $row total]}]
  set parts [expr {[dict get $row sequential] + [dict get $row clock] + [dict get $row combinational] + [dict get $row leakage]}]
  set worst_part_error [expr {max($worst_part_error, abs($parts - [dict get $row total]))}]
}
dict for {signature power} $signature_power {
  say "shared_by $signature [dict get $signature_cells $signature] [mw $power]"
}
foreach key $group_keys {
  if {[dict exists $shares $key]} {
    say "trunk_share $key [mw [dict get $shares $key]]"
  }
}
say "sram [mw [dict get $sums sram total]]"
say "figure top_cells_mw [mw $top_sum]"
say "figure group_sum_mw [mw $group_sum]"
judge [expr {$worst_part_error < 1e-9}] "every group's parts add up to its total (worst [mw $worst_part_error] mW apart)"
judge [expr {abs($group_sum - $top_sum) < 1e-9}] "the groups add up to the top's own cells ([mw $group_sum] against [mw $top_sum] mW)"
finish
