# Tracing of hold buffers to the endpoints they feed, and their sources

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Endpoints behind a net, looking through buffers, delay cells and inverters
proc endpoints {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      lappend found {*}[endpoints [pin_net $inst out] [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Driver of a net, looking back through buffers, delay cells and inverters
proc source_of {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    if {[buffer_like [$driver getInst]]} {
      return [source_of [pin_net [$driver getInst] in] [expr {$depth + 1}]]
    }
    return $driver
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock tree of a register: the first cell before its clock pin that is no buffer (a root
# mux or gate), and its domain: the clock port reached through gates and the muxes'
# functional inputs, with a divider flop on the way marked as /2
proc clock_tree {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
      return [$net getName]
    }
    set net [pin_net [$driver getInst] in]
  }
  return ""
}
proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  set divided ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "[$bterm getName]$divided"
      }
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[buffer_like $cell]} {
      set net [pin_net $cell in]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$cell findITerm A1] getNet]
    } elseif {[$cell findITerm CLK] ne "NULL"} {
      append divided /2
      set net [[$cell findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}
proc is_partition {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match fakeram* [$master getName]]}]
}
proc is_sram {inst} {
  return [string match fakeram* [[$inst getMaster] getName]]
}
proc is_lockup {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

# Source of one hold buffer, by what it drives and what drives it
proc hold_source {hold} {
  global level
  set ends [endpoints [pin_net $hold out] 0]
  set start [source_of [pin_net $hold in] 0]
  set start_inst ""
  if {$start ne "NULL" && ![is_bterm $start]} {
    set start_inst [$start getInst]
  }

  # Every scan link of the partition. At the top only those that change clock tree: through a
  # lockup latch, across a partition's scan ports, or from a register of one tree to the scan
  # input of another.
  set scan [expr {$level eq "partition" ? "scan links" : "scan links between trees"}]
  foreach end $ends {
    if {[is_bterm $end]} {
      continue
    }
    set inst [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[is_lockup $inst] || ([is_partition $inst] && [string match scan_in* $pin])} {
      return $scan
    }
    if {$pin eq "SI" && ($level eq "partition" || ($start_inst ne "" && ([is_lockup $start_inst]
        || [is_partition $start_inst] || [clock_tree $start_inst] ne [clock_tree $inst])))} {
      return $scan
    }
  }
  if {$start_inst ne "" && [is_lockup $start_inst]} {
    return $scan
  }

  if {$level eq "partition"} {
    if {$start ne "NULL" && [is_bterm $start]} {
      return ports
    }
    foreach end $ends {
      if {[is_bterm $end]} {
        return ports
      }
    }
    return internal
  }

  if {$start_inst ne "" && [is_partition $start_inst]} {
    return "partition ports"
  }
  foreach end $ends {
    if {![is_bterm $end] && [is_partition [$end getInst]]} {
      return "partition ports"
    }
  }
  foreach end $ends {
    if {![is_bterm $end] && [is_sram [$end getInst]]} {
      return "SRAM inputs"
    }
  }
  if {$start_inst ne ""} {
    set from [clock_domain $start_inst]
    foreach end $ends {
      if {[is_bterm $end]} {
        continue
      }
      set to [clock_domain [$end getInst]]
      if {$from ne "" && $to ne "" && $from ne $to && [string match core_clk* $from] && [string match core_clk* $to]} {
        return "cfg_clk to core_clk boundary"
      }
    }
  }
  return rest
}
