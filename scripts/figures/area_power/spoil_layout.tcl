# Copy of a level's DEF (OUT_DEF) spoiled for one figure: hold* delay cells in front of a load of
# each source and loose ones past the limit, every other cell swapped to SLVT, or loose cells
# that crowd the core

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] hold_trace.tcl]

set level $::env(LEVEL)
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set made 0
proc add_cell {master prefix} {
  set inst [odb::dbInst_create $::block $master "${prefix}_[incr ::made]"]
  set core [$::block getCoreArea]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}
proc insert_before {iterm} {
  set hold [add_cell $::delay_cell hold_spoiled]
  set net [$iterm getNet]
  set new [odb::dbNet_create $::block "hold_spoiled_net_$::made"]
  $iterm disconnect
  $iterm connect $new
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $new
  return $hold
}

switch $::env(SPOIL) {
hold {
  # One load of each source
  set wanted {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_lockup $inst] && ![dict exists $wanted scan]} {
      dict set wanted scan [$inst findITerm D]
    }
    if {[is_sram $inst] && ![dict exists $wanted sram]} {
      dict set wanted sram [$inst findITerm {addr_in[0]}]
    }
    if {[is_partition $inst] && ![dict exists $wanted partition]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match rsv_gnt* [[$iterm getMTerm] getName]]} {
          dict set wanted partition $iterm
          break
        }
      }
    }
    if {[string match SDF* $name]} {
      set data [$inst findITerm D]
      set start [source_of [$data getNet] 0]
      if {$start eq "NULL"} {
        continue
      }
      if {[is_bterm $start]} {
        if {![dict exists $wanted port]} {
          dict set wanted port $data
        }
        continue
      }
      set from [clock_domain [$start getInst]]
      set to [clock_domain $inst]
      if {$from eq "core_clk/2" && $to eq "core_clk" && ![dict exists $wanted boundary]} {
        dict set wanted boundary $data
      } elseif {$from eq $to && [string match SDF* [[[$start getInst] getMaster] getName]] && ![dict exists $wanted inside]} {
        dict set wanted inside $data
      }
    }
  }
  if {$level eq "partition"} {
    set needed {port scan inside}
  } else {
    set needed {partition sram boundary scan inside}
  }
  foreach key $needed {
    if {![dict exists $wanted $key]} {
      give_up "no load found for the $key source"
    }
    set hold [insert_before [dict get $wanted $key]]
    say "[$hold getName] added for the $key source: [hold_source $hold]"
  }

  # Loose ones up to one and a half times the limit
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "cell"} {
      set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
  }
  set loose [expr {int(ceil(0.015 * $::env(HOLD_LIMIT_PCT) * $cell_area / [master_area $delay_cell]))}]
  for {set i 0} {$i < $loose} {incr i} {
    add_cell $delay_cell hold_spoiled
  }
  say "$loose loose hold cells added"
}

slvt {
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[cell_kind [$inst getMaster]] ne "cell" || ![regexp {^(.*_ASAP7_75t)_[RL]$} $name -> stem]} {
      continue
    }
    if {[incr index] % 2} {
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if {$twin eq "NULL"} {
        give_up "no SLVT twin of $name"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  say "$swapped cells swapped to SLVT"
}

crowd {
  set core [$block getCoreArea]
  set wanted [expr {0.10 * [$core dx] * [$core dy] / $dbu / $dbu}]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set count [expr {int(ceil($wanted / [master_area $buffer]))}]
  for {set i 0} {$i < $count} {incr i} {
    add_cell $buffer crowd_spoiled
  }
  say "$count loose [$buffer getName] cells added, a tenth of the core"
}

default {
  give_up "SPOIL must be hold, slvt or crowd"
}
}

write_def $::env(OUT_DEF)
finish
