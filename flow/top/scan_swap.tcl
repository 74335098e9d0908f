# Scan flops in place of the top's own flops, before placement

# Plain flop to scan flop, by cell name. ASAP7 has no scan flop with an asynchronous reset and none with a
# true Q, so DFFASRHQN and DFFHQx4 stay as they are and are counted.
set scan_map {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} {SDFLx\1_ASAP7_75t_\2}
}
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set excluded 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  set scan_cell ""
  foreach {pattern replacement} $scan_map {
    if {[regsub $pattern $cell $replacement scan_cell]} {
      break
    }
    set scan_cell ""
  }
  if {$scan_cell eq ""} {
    if {[string match DFF* $cell]} {
      dict incr no_twin $cell
    }
    continue
  }
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  # Rebuild the instance under its own name on the scan master
  set scan_master [[ord::get_db] findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    error "scan cell $scan_cell is not in the libraries"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, $excluded kept off the chains by name"
dict for {cell count} $no_twin {
  puts "scan: $count $cell kept, no scan twin in the library"
}
