# Top floorplan: outline from the partition's abstract, partitions, SRAMs, pins, taps, grid and scan flops

set flow_dir [file dirname [info script]]
source $flow_dir/read_design.tcl

read_verilog $::env(NETLIST)
link_design cseq_top
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement grid
# Macros snap to 0.432 um in x (site 0.054 and M5 pitch 0.048) and to 2.16 um in y (row 0.27, M4 pitch 0.048,
# M6 pitch 0.064), so every pin of a placed copy stays on the top's routing tracks.
set grid_x 0.432
set grid_y 2.16
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Partition and SRAM masters
set chan_master ""
set sram_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match $::env(CHAN_MASTER) [$master getName]]} {
    set chan_master $master
  } elseif {[string match $::env(SRAM_MASTER) [$master getName]]} {
    set sram_master $master
  }
}
if {$chan_master eq "" || $sram_master eq ""} {
  error "partition or SRAM master not found in the netlist"
}
set chan_w [expr {[$chan_master getWidth] / double($dbu)}]
set chan_h [expr {[$chan_master getHeight] / double($dbu)}]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# Outline
set end_channel $::env(END_CHANNEL)
set channel $::env(CHANNEL)
set sram_gap $::env(SRAM_GAP)
set north_strip $::env(NORTH_STRIP)
set chan_count 8
set pitch [snap [expr {$chan_w + $channel}] $grid_x]
set die_w [snap_up [expr {$chan_w + ($chan_count - 1) * $pitch + 2 * $end_channel}] $grid_x]
set band_y [snap_up $chan_h $grid_y]
set sram_y [snap_up [expr {$band_y + $sram_gap}] $grid_y]
set die_h [snap_up [expr {$sram_y + $sram_h + $north_strip}] $grid_y]
puts "floorplan: partition [format %.3f $chan_w] x [format %.3f $chan_h] um, SRAM [format %.2f $sram_w] x [format %.2f $sram_h] um"
puts "floorplan: die [format %.3f $die_w] x [format %.3f $die_h] um, band [format %.2f [expr {$die_h - $chan_h}]] um"

# The core reaches the south edge because the partitions abut it.
set core_margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin 0 [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions in channel order, west to east, PHY pins south
set first_x [snap [expr {($die_w - $chan_w - ($chan_count - 1) * $pitch) / 2.0}] $grid_x]
set chan_x {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $chan_master} {
    continue
  }
  if {![regexp {u_chan(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no channel number"
  }
  set x [expr {$first_x + $index * $pitch}]
  dict set chan_x $index $x
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
}
if {[dict size $chan_x] != $chan_count} {
  error "found [dict size $chan_x] partitions, expected $chan_count"
}
set gaps [list [dict get $chan_x 0]]
for {set i 1} {$i < $chan_count} {incr i} {
  lappend gaps [expr {[dict get $chan_x $i] - [dict get $chan_x [expr {$i - 1}]] - $chan_w}]
}
lappend gaps [expr {$die_w - [dict get $chan_x 7] - $chan_w}]
puts "floorplan: channels [join [lmap gap $gaps {format %.3f $gap}] { }] um"

# SRAMs
# Tracker 2i serves PC 0 of channel i and sits over the partition's west side, mirrored so that its pins
# (left edge, M4) face the trackers in the middle. Tracker 2i+1 mirrors that on the east side.
set sram_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  if {![regexp {u_track(\d+)[\\./]+u_sram[\\./]+u_macro$} [$inst getName] -> tracker]} {
    error "SRAM [$inst getName] belongs to no tracker"
  }
  set x [dict get $chan_x [expr {$tracker / 2}]]
  if {$tracker % 2 == 0} {
    set orient MY
  } else {
    set x [expr {floor(($x + $chan_w - $sram_w) / $grid_x) * $grid_x}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  incr sram_count
}
if {$sram_count != 2 * $chan_count} {
  error "found $sram_count SRAMs, expected [expr {2 * $chan_count}]"
}

# Taps and row cuts
# The halo is kept small so that the rows of the channels between partitions stay wide enough to get taps.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

# Channels beside the partitions
# Below the band a channel can only be left upward, since the partitions block M1 to M6 on both sides.
# Logic that the placer or the legalizer puts there crowds the channel's mouth, which the global router
# could not clear, so the channels get placement blockages. Nothing of the top belongs there. Each
# blockage stops short of the tap cells at the ends of the channel's rows, which are fixed.
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set tap_w [expr {[[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth] / double($dbu) + $site_w}]
set edges [list 0.0]
foreach index [lsort -integer [dict keys $chan_x]] {
  lappend edges [dict get $chan_x $index] [expr {[dict get $chan_x $index] + $chan_w}]
}
lappend edges $die_w
foreach {left right} $edges {
  set left [expr {$left + $tap_w + ($left > 0 ? $::env(MACRO_HALO_X) : 0)}]
  set right [expr {$right - $tap_w - ($right < $die_w ? $::env(MACRO_HALO_X) : 0)}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] \
    [expr {round($band_y * $dbu)}]
}

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

# Slot output registers
# Left alone, the placer puts them halfway between the partitions' slot pins and the north pins.
# A guide region holds them in the strip above the SRAMs, beside the pins that they drive. It comes
# after the scan swap, which rebuilds every flop.
set strip_low [expr {round(($sram_y + $sram_h) * $dbu)}]
set region [odb::dbRegion_create $block slot_out]
odb::dbBox_create $region [expr {round($core_margin * $dbu)}] $strip_low \
  [expr {round(($die_w - $core_margin) * $dbu)}] [expr {round(($die_h - $core_margin) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region slot_out]
set guided 0
foreach inst [$block getInsts] {
  if {[regexp $::env(SLOT_OUT_PATTERN) [$inst getName]]} {
    $group addInst $inst
    incr guided
  }
}
puts "floorplan: $guided slot output cells guided to the north strip"

# AXI slave
# Its registers are the only ones on cfg_clk. Left alone, the placer spreads them from the east edge to the
# register file in the middle, and a tree over 450 um cannot meet the 420 ps insertion of cfg_clk. A guide
# region holds them in the strip between the last SRAM and the east edge, beside the AXI pins and
# cfg_clk_out. The placer keeps other cells out of a region, so it is kept that narrow: the band west of the
# SRAM belongs to the trackers.
set sram_east 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set region [odb::dbRegion_create $block axi_slave]
odb::dbBox_create $region $sram_east [expr {round($band_y * $dbu)}] \
  [expr {round(($die_w - $core_margin) * $dbu)}] [expr {round(($sram_y + $sram_h) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region axi_slave]
set guided 0
foreach inst [$block getInsts] {
  if {[regexp $::env(AXI_PATTERN) [$inst getName]]} {
    $group addInst $inst
    incr guided
  }
}
puts "floorplan: $guided AXI slave cells guided to the east end"

# Floorplan figures for the report and the check
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set stdcell_area [expr {$stdcell_area + $area}]
  }
}
set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - $core_margin)}]
puts "floorplan: standard cells [format %.1f $stdcell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: utilization [format %.1f [expr {100.0 * ($stdcell_area + $macro_area) / $core_area}]] % of the core,\
  [format %.1f [expr {100.0 * $stdcell_area / ($core_area - $macro_area)}]] % of the free rows"

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
