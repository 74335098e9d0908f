# Power of the block's final netlists under one activity dump, by level

source [file join [file dirname [info script]] report.tcl]

foreach name {LIBS SRAM_LIB TECH_LEF CELL_LEFS SRAM_LEF TOP_NETLIST CHAN_NETLIST SDC TOP_SPEF CHAN_SPEF
    VCD SCOPE RUN CORNER THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(REPORT)]
set run $::env(RUN)
set corner $::env(CORNER)

# Parasitics of both levels, or NONE for pin loads alone
set top_spef [expr {$::env(TOP_SPEF) eq "NONE" ? "" : $::env(TOP_SPEF)}]
set chan_spef [expr {$::env(CHAN_SPEF) eq "NONE" ? "" : $::env(CHAN_SPEF)}]
foreach file [list {*}$::env(LIBS) $::env(SRAM_LIB) $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SRAM_LEF) \
    $::env(TOP_NETLIST) $::env(CHAN_NETLIST) $::env(SDC) $::env(VCD) {*}$top_spef {*}$chan_spef] {
  if {![file readable $file]} {
    give_up "input missing: $file"
  }
}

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
say "run $run, corner $corner, activity $::env(VCD)"

# Partition copies, whose modules the hierarchical link names apart (cseq_chan_u_chan1)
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

# Parasitics, each copy of the partition with the partition's own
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

# Whole design by group, then every cell by where it stands. Cell powers are kept from the design's
# sum, so the second pass is quick.
with_output_to_variable groups { report_power }
foreach line [split $groups \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total|Group|-)} $line]} {
    say $line
  }
}
array set keys {}
set scene [sta::parse_scene keys]
set sums {top_cells 0.0 sram 0.0}
foreach partition $partitions {
  dict set sums $partition 0.0
}
set counted 0
set cell_powers {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} {
    continue
  }
  set name [get_full_name $cell]
  set power [lindex [sta::instance_power $cell $scene] 3]
  if {[regexp {^(u_chan\d+)/} $name -> partition] && [dict exists $sums $partition]} {
    set key $partition
  } elseif {[string match fakeram* [get_property $cell ref_name]]} {
    set key sram
  } else {
    set key top_cells
  }
  dict set sums $key [expr {[dict get $sums $key] + $power}]
  if {$key ne "sram"} {
    lappend cell_powers [list $power $name [get_property $cell ref_name]]
  }
  incr counted
}

# Figures in mW
proc mw {watts} {
  return [format %.4f [expr {1000.0 * $watts}]]
}
set partition_sum 0.0
foreach partition $partitions {
  set partition_sum [expr {$partition_sum + [dict get $sums $partition]}]
  say "$partition cells [mw [dict get $sums $partition]] mW"
}
set block_cells [expr {[dict get $sums top_cells] + $partition_sum}]
say "$counted cells counted"
foreach entry [lrange [lsort -real -decreasing -index 0 $cell_powers] 0 11] {
  lassign $entry power name master
  say "busiest standard cell [mw $power] mW $name ($master)"
}
say "figure chan_mw [mw [dict get $sums u_chan0]]"
say "figure top_cells_mw [mw [dict get $sums top_cells]]"
say "figure block_cells_mw [mw $block_cells]"
say "figure sram_mw [mw [dict get $sums sram]]"
judge [expr {$block_cells > 0.0}] "standard-cell power of the block [mw $block_cells] mW, above zero"
finish
