# Static drop of the top's grid at floorplan, fed at the bumps

set flow_dir [file dirname [info script]]
source $flow_dir/read_design.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Sheet and cut resistances of the kit in ohms. It gives none for M8 and M9, which take M7's.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $value
}

# Rough places for the standard cells; the floorplan has only the macros placed
global_placement -density $::env(PLACE_DENSITY) -skip_routability
detailed_placement

# Macro currents: each SRAM at its share from the specification, each partition at its own estimate
set block [ord::get_db_block]
set sram_count 0
set chan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SRAM_MASTER) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_MW) * 1e-3}]
    incr sram_count
  } elseif {[string match $::env(CHAN_MASTER) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(CHAN_MW) * 1e-3}]
    incr chan_count
  }
}
# Standard cells at the design's average. Before the clock tree the root mux alone would carry the
# power of every clock pin and show a hot spot that the tree removes.
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power > $::env(REPORTS)/ir_power.rpt
set power [sta::design_power [sta::cmd_corner]]
set macro_power [lindex $power 19]
set cell_power [expr {[lindex $power 3] - $macro_power}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    lappend cells [$inst getName]
  }
}
foreach name $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$cell_power / [llength $cells]}]
}

set report [open $::env(REPORTS)/ir_floorplan.rpt w]
puts $report "sources: bumps of $::env(IR_VSRC)"
puts $report "loads: SRAMs $sram_count x $::env(SRAM_MW) mW, partitions $chan_count x $::env(CHAN_MW) mW,\
  [llength $cells] cells [format %.2f [expr {$cell_power * 1e3}]] mW at activity $::env(IR_ACTIVITY)"
foreach {net volts} [list VDD $::env(SUPPLY_VOLTS) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(REPORTS)/ir_$net.csv
  analyze_power_grid -net $net -vsrc $::env(IR_VSRC)/$net.vsrc -voltage_file $voltages

  # Worst instance pin against its rail
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $stream
  set share [expr {100.0 * $worst / $::env(SUPPLY_VOLTS)}]
  set line "$net worst drop [format %.2f [expr {$worst * 1e3}]] mV, [format %.2f $share] % of the supply, at [join $where { }]"
  puts $report $line
  puts "ir: $line"
}
close $report
