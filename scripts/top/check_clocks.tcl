# Holds the top's clock trees (DEF in CHECK_DEF, SPEF in CHECK_SPEF if given) to the insertion and skew targets

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)
foreach lib [concat $::env(LIBS) $::env(SRAM_LIB) $::env(CHAN_LIB)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set passed 0
set failed 0
proc judge {ok text} {
  if {$ok} {
    puts "pass $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# Mean of the early and late rising arrival at a pin or port, in ps
proc arrival {object} {
  with_output_to_variable text [list report_arrival -digits 3 $object]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $object]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency, spread and mean of a clock's own registers, as at_mean_arrival counts them
# The divider flop is a source of cfg_clk rather than a sink of core_clk, and is left out. So are the lockup
# latches that take core_clk's early edge ahead of the tree on purpose; they are reported apart.
proc registers_of {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {![string match $::env(CLOCK_SOURCES) $name] && ![string match $::env(EARLY_PINS) $name]} {
      dict set times $name [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $times
}
proc stats {times} {
  set values [dict values $times]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

set tolerance $::env(INSERTION_TOLERANCE)
set max_skew $::env(MAX_SKEW)
foreach {clock target} $::env(INSERTION_TARGETS) {
  lassign [stats [registers_of $clock]] count low high mean
  judge [expr {$count > 0 && abs($mean - $target) <= $tolerance}] \
    [format "%s insertion %.1f ps over %d registers, target %d within %d ps" $clock $mean $count $target $tolerance]
  judge [expr {$count > 0 && $high - $low <= $max_skew}] \
    [format "%s skew %.1f ps (%.1f to %.1f ps), at most %d ps" $clock [expr {$high - $low}] $low $high $max_skew]
  set ranked [lsort -real -stride 2 -index 1 [registers_of $clock]]
  puts "note: $clock earliest [lrange $ranked 0 5], latest [lrange $ranked end-5 end]"
}

# Lockup latches on the early edge, ahead of every register of both clocks that they sit between
set early {}
foreach pin [get_pins $::env(EARLY_PINS)] {
  lappend early [arrival $pin]
}
if {[llength $early]} {
  puts [format "note: %d lockup latches on core_clk's early edge at %.1f to %.1f ps, apart from core_clk's skew" \
    [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# Across levels: a partition's registers see its core_clk pin plus its own pin-to-register latency, the
# mean that its routed reports measured at SS
set core [registers_of core_clk]
lassign [stats $core] count low high core_mean
set stream [open $::env(CHAN_CLOCK_LATENCY)]
set internal ""
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq "SS" && [lindex $line 1] eq "core_clk"} {
    set internal [lindex $line 2]
  }
}
close $stream
if {$internal eq ""} {
  error "no SS core_clk latency in $::env(CHAN_CLOCK_LATENCY)"
}
set worst 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(CHAN_MASTER)"] -filter "name == core_clk"] {
  set gap [expr {[arrival $pin] + $internal - $core_mean}]
  if {abs($gap) > abs($worst)} {
    set worst $gap
  }
}
judge [expr {abs($worst) <= $::env(MAX_LEVEL_SKEW)}] [format "core_clk across levels: partition registers %+.1f ps from the top's mean\
  (pin-to-register latency %.1f ps), at most %d ps" $worst $internal $::env(MAX_LEVEL_SKEW)]

# SRAM clock pins near the registers of their own tracker, ahead or behind: they are sinks of core_clk and
# meet its skew limit against the registers that feed them and take their output
set offsets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name == clk"] {
  set tracker [lindex [split [get_full_name $pin] /] 0]
  set own [dict filter $core key "$tracker/*"]
  lassign [stats $own] count low high mean
  lappend offsets [expr {[arrival $pin] - $mean}]
}
judge [expr {[llength $offsets] > 0 && abs([tcl::mathfunc::min {*}$offsets]) <= $::env(MAX_SRAM_OFFSET)
             && abs([tcl::mathfunc::max {*}$offsets]) <= $::env(MAX_SRAM_OFFSET)}] \
  [format "SRAM clock pins %+.1f to %+.1f ps from their trackers' registers, at most %d ps either way" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $::env(MAX_SRAM_OFFSET)]

# Forwarded clock at its pin against the registers that it stands for
lassign [stats [registers_of $::env(FORWARD_CLOCK)]] count low high mean
set forward [arrival [get_ports $::env(FORWARD_PORT)]]
judge [expr {$count > 0 && abs($forward - $mean) <= $tolerance}] \
  [format "%s at %.1f ps, %s registers at %.1f ps, within %d ps" $::env(FORWARD_PORT) $forward $::env(FORWARD_CLOCK) $mean $tolerance]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
