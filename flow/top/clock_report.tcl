# core_clk at every sink of the top, one corner a session, on a stage's database and its extracted
# parasitics: one row a sink with its tree, unit, leaf buffer, depth and arrival. Functional mode, as the
# clock check reads it.

set flow_dir [file dirname [info script]]
source $flow_dir/clock_trees.tcl
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)
foreach lib [concat $::env(REPORT_LIBS) $::env(SRAM_LIB) $::env(REPORT_CHAN_LIB)] {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(REPORT_SPEF)

set out [open $::env(REPORT_TABLE).new w]
puts $out "# core_clk sinks of [file tail $::env(REPORT_DB)] at $::env(REPORT_CORNER), func, ps (written by flow/top/clock_report.tcl)"
puts $out "kind\tpin\tunit\ttree\tleaf\tdepth\tpads\tearly\tlate\tmid"
set count 0
foreach sink [core_sinks] {
  lassign $sink kind name iterm
  lassign [tree_path $iterm] leaf root depth pads
  lassign [pin_arrivals $name] early late
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f\t%.2f" $kind $name [unit_label $name] [tree_label $root] \
    [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}] $depth [llength $pads] $early $late [expr {($early + $late) / 2.0}]]
  incr count
}
puts $out "complete\t$count"
close $out
file rename -force $::env(REPORT_TABLE).new $::env(REPORT_TABLE)
puts "clock report: $count sinks at $::env(REPORT_CORNER) in $::env(REPORT_TABLE)"
