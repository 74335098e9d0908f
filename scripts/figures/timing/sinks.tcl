# Clock arrival at every register and SRAM clock pin

set sinks [open $::env(SINKS) w]
set files [concat $::env(NETLISTS) $::env(SPEF)]
if {[info exists ::env(PARTITION_SPEF)]} {
  lappend files $::env(PARTITION_SPEF)
}
puts $sinks "inputs\t$files"
puts $sinks "unannotated\t[llength $unannotated]"

# The divider's flop drives a generated clock, so it belongs to the tree and is no sink.
set tree_registers {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
      lappend tree_registers [get_full_name $cell]
    }
  }
}

# SRAMs count among the registers of the timer, and are kept apart here.
set macros [get_cells -quiet -hier -filter "ref_name == $::env(SRAM_MASTER)"]
set macro_names {}
set macro_pins {}
foreach macro $macros {
  lappend macro_names [get_full_name $macro]
  lappend macro_pins [get_pins [get_full_name $macro]/$::env(SRAM_CLOCK_PIN)]
}
set registers {}
set register_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [string range $name 0 [string last / $name]-1]
  if {$cell in $macro_names} {
    continue
  }
  # Spare flops have their clock tied low until an ECO uses them
  if {$cell in $tree_registers || [regexp {(^|/)spare_[^/]+$} $cell]} {
    puts $sinks "skipped\t$name"
  } else {
    lappend registers $pin
    dict set register_pin $cell $pin
  }
}

# Early and late arrival of each clock's rising edge, in ps after that edge at the clock's source.
# The path tags name the clock, its edge and whether it is propagated.
foreach kind {register macro} list [list $registers $macro_pins] {
  foreach pin $list {
    set name [get_full_name $pin]
    set owner $::env(DESIGN)
    regexp "^($::env(PARTITION_PREFIX)\\d+)/" $name -> owner
    set arrivals {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock edge propagation]} {
          continue
        }
        if {$propagation ne "prop"} {
          error "clock $clock reaches $name as an ideal clock"
        }
        if {$edge ne "^"} {
          continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        dict lappend arrivals $clock $time
      }
      $paths finish
    }
    if {![dict size $arrivals]} {
      puts $sinks "unclocked\t$kind\t$name"
    }
    dict for {clock times} $arrivals {
      puts $sinks [format "sink\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $clock $owner $kind $name \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

# Registers that feed an SRAM or take its output, against which its clock pin is judged
foreach macro $macros pin $macro_pins {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $pin]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $register_pin $cell_name]} {
      puts $sinks "neighbour\t[get_full_name $pin]\t[get_full_name [dict get $register_pin $cell_name]]"
    }
  }
}
puts $sinks "complete"
close $sinks
