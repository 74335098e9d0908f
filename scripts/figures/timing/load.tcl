# One level at one corner, with its parasitics and constraints

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# Netlists
# Timing needs no LEF, so the netlists are linked from Liberty alone. Taps and fill have no Liberty
# view and stay empty boxes.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

# Parasitics
read_spef $::env(SPEF)
set partitions {}
if {[info exists ::env(PARTITION_SPEF)]} {
  foreach cell [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort -dictionary $partitions]
  if {$partitions ne $::env(PARTITIONS)} {
    error "partition copies found: {$partitions}, expected: {$::env(PARTITIONS)}"
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
  }
}
# The abutted nets have no top wire. The bridge file gives each one whole, the partition's own wire
# joined to the top port at zero length, in place of the part that the partition's file left unjoined.
if {[info exists ::env(BRIDGE_SPEF)]} {
  read_spef $::env(BRIDGE_SPEF)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The partition's crossing exceptions, taken from its own constraints and given each copy's ch_clk.
# The top's constraints leave them out because they see the partition only through its abstract.
if {[info exists ::env(CROSSING_SDC)]} {
  set file [open $::env(CROSSING_SDC)]
  set crossings [lsearch -all -inline -regexp [split [read $file] \n] {^set_(max_delay|false_path) .*get_clocks ch_clk\]}]
  close $file
  if {![llength $crossings]} {
    error "no ch_clk crossing exception in $::env(CROSSING_SDC)"
  }
  foreach partition $partitions {
    set index [string range $partition [string length $::env(PARTITION_PREFIX)] end]
    foreach line $crossings {
      eval [string map [list {ch_clk]} "ch_clk$index\]"] $line]
    }
  }
}

# Parasitics check
# A net without parasitics is timed as a bare pin load, so every driver with a load that is not held
# constant must have them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set expected 0
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    } else {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend unannotated $name
    }
    incr expected -1
  } else {
    error "unparsed line of report_parasitic_annotation: '$line'"
  }
}
if {$expected != 0} {
  error "report_parasitic_annotation listed a different number of drivers than it counted"
}

# Abutted nets
# The annotation report counts the partly annotated nets of the partition copy read last only, so every
# abutted net of the layout must be given whole by the bridge file, found there by name.
set abutted {}
set bridged {}
if {[info exists ::env(ABUT_TABLE)]} {
  set file [open $::env(ABUT_TABLE)]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "pin"} {
      dict set abutted [lindex $fields 3] [lrange $fields 1 2]
    }
  }
  close $file
  if {![dict size $abutted]} {
    error "no abutted net in $::env(ABUT_TABLE)"
  }
  set file [open $::env(BRIDGE_SPEF)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      dict set bridged [string map {\\ {}} $name] 1
    }
  }
  close $file
  dict for {partition_pin row} $abutted {
    lassign $row net port
    if {[dict exists $bridged $net] || $net in $unannotated} {
      continue
    }
    if {$port eq "-"} {
      lappend unannotated $partition_pin
      continue
    }
    set pin [sta::get_port_pin [get_ports $port]]
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend unannotated $net
    }
  }
}
