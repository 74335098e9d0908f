# core_clk's trees at the top: each sink's leaf buffer, the gate or root that its tree hangs from, its unit,
# and its clock arrival. Shared by the tree report and the balance stage.

# Clock buffers and inverters that a tree is made of; anything else ends the walk up
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# The cell that drives a net, or NULL
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Walks up from a sink's clock net through buffers to the first other cell: a clock gate, the root mux,
# or the early edge's buffer. Returns the leaf cell, that cell's name, the number of buffers between and
# the names of the delay buffers among them (those that a balance put in, by their names).
proc tree_path {iterm} {
  set net [$iterm getNet]
  set leaf [net_driver $net]
  set depth 0
  set pads {}
  set inst $leaf
  while {$inst ne "NULL" && [tree_cell $inst]} {
    incr depth
    if {[regexp {^(leaf_delay|balance_delay)} [$inst getName]]} {
      lappend pads [$inst getName]
    }
    set input [input_iterm $inst]
    if {$input eq "NULL"} {
      return [list $leaf "" $depth $pads]
    }
    set inst [net_driver [$input getNet]]
  }
  if {$inst eq "NULL"} {
    return [list $leaf "" $depth $pads]
  }
  return [list $leaf [$inst getName] $depth $pads]
}

# The tree a sink belongs to: a gate's tree by the gate's module (u_gate_bus0 and so on), "free" below the
# root mux, or the name of the cell it ends at
proc tree_label {root} {
  set root [string map {\\ {}} $root]
  if {[regexp {u_gate_(\w+)/} $root -> gate]} {
    return $gate
  }
  if {[string match $::env(ROOT_MUX) $root]} {
    return free
  }
  return $root
}

# The unit of an instance: its first hierarchy level with any index, or the top
proc unit_label {name} {
  set name [string map {\\ {}} $name]
  set first [lindex [split $name /] 0]
  if {$first eq $name || ![string match u_* $first]} {
    return top
  }
  return $first
}

# Top-level core_clk sinks: registers of the top (partitions and the divider aside) and SRAM clock pins.
# Returns a list of {kind pin_name iterm}.
proc core_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock $::env(CORE_CLOCK) -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set name [get_full_name $pin]
    if {[$master isBlock] || [string match $::env(DIVIDER_CLOCK_PIN) $name]} {
      continue
    }
    lappend sinks [list register $name $iterm]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
      lappend sinks [list macro "[string map {\\ {}} [$inst getName]]/$::env(SRAM_CLOCK_PIN)" $iterm]
    }
  }
  return $sinks
}

# Early and late arrival of a clock's rising edge (core_clk unless named) at a pin, in ps, in the one scene
# of the session, from the path tags as the clock check reads them
proc pin_arrivals {pin_name {clock_name ""}} {
  if {$clock_name eq ""} {
    set clock_name $::env(CORE_CLOCK)
  }
  set pin [get_pins $pin_name]
  set times {min {} max {}}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
        continue
      }
      if {$clock ne $clock_name || $edge ne "^"} {
        continue
      }
      dict lappend times $side [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    }
    $paths finish
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    error "no propagated $clock_name edge at $pin_name"
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

proc pin_mid {pin_name {clock_name ""}} {
  lassign [pin_arrivals $pin_name $clock_name] early late
  return [expr {($early + $late) / 2.0}]
}
