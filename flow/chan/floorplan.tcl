source $::env(FLOW_DIR)/chan/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
source $::env(FLOW_DIR)/common/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# Core size
# The core is release 1.0's, so that the top's floorplan holds. The netlist,
# as it will be after the scan swap, the back end's buffers and the spare
# stage, plus the taps, must fill it to within 3 points of the target
# utilization. Taps stand at
# both row ends and every tap_distance.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0
set swap_growth 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set swap_growth [expr {$swap_growth + ([$scan getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
}
set cell_area [expr {double($cell_area + $swap_growth) * (1 + $back_end_growth) / $dbu / $dbu + $spare_area}]
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set tap [$db findMaster $tap_cell]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
lassign $core_size width height
set taps_per_row [expr {2 + floor($width / $tap_distance)}]
set tap_share [expr {$taps_per_row * $tap_width / $width}]
set filled [expr {$cell_area / $width / $height + $tap_share}]
puts "Scan netlist [format %.1f $cell_area] um2, core [format %.3f $width] x [format %.3f $height] um,\
    utilization [format %.1f [expr {100 * $filled}]] %"
if {abs($filled - $utilization) > 0.03} {
    error "the netlist fills [format %.1f [expr {100 * $filled}]] % of release 1.0's core"
}

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Pin order
# South: the PHY words with ch_clk and ch_rst_n between them. North, west to
# east: PC 0, the shared core_clk ports, PC 1 in mirror order. A port joins a
# PC by the digit after its family name, or by its bit of ref_tick.
proc family_order {names families} {
    set ordered {}
    foreach family $families {
        set group [lsearch -all -inline -regexp $names $family]
        lappend ordered {*}[lsort -dictionary $group]
        set names [lmap name $names { expr {$name in $group ? [continue] : $name} }]
    }
    return [list $ordered $names]
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set south_ports [lsearch -all -inline -regexp $ports {^(phy_|ch_clk$|ch_rst_n$)}]
lassign [family_order $south_ports {{^phy_row\[} ^phy_row_par ^ch_rst_n ^ch_clk ^phy_alert ^phy_ref_mark ^phy_col_par {^phy_col\[}}] south rest
if {[llength $rest]} { error "south ports without a place in the order: $rest" }

set pc0 {}
set pc1 {}
set shared {}
foreach name $ports {
    if {$name in $south_ports} continue
    if {[regexp {^(slot|act|trr|rsv_req|rsv_gnt)([01])} $name -> family pc] || [regexp {^ref_tick\[([01])\]$} $name -> pc]} {
        lappend pc$pc $name
    } else {
        lappend shared $name
    }
}
set pc_families {^slot ^act ^trr ^rsv_req ^rsv_gnt ^ref_tick}
lassign [family_order $pc0 $pc_families] pc0_order rest0
lassign [family_order $pc1 $pc_families] pc1_order rest1
lassign [family_order $shared {^cfg_ ^evt_ ^pd_state ^core_rst_sync ^core_clk ^scan_clk ^scan_en ^test_mode ^scan_in ^scan_out}] shared_order rest
if {[llength $rest0] || [llength $rest1] || [llength $rest]} { error "north ports without a place in the order: $rest0 $rest1 $rest" }
set north [concat $pc0_order $shared_order [lreverse $pc1_order]]

# Pins, spread evenly along each edge on the pin layer's tracks
proc spread_pins {names edge layer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set x0 [expr {double([$die xMin]) / $dbu + 1.0}]
    set x1 [expr {double([$die xMax]) / $dbu - 1.0}]
    set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
    set step [expr {($x1 - $x0) / [llength $names]}]
    set x [expr {$x0 + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}
spread_pins $south south $pin_layer
spread_pins $north north $pin_layer
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# Every pin where release 1.0 has it
set pins [open $::env(FLOW_DIR)/chan/release1_pins.csv]
set count 0
foreach line [split [string trim [read $pins]] \n] {
    if {[string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name direction layer x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "release 1.0's pin $name has no port" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
        error "pin $name at $center_x $center_y, release 1.0 has it at $x $y"
    }
    incr count
}
close $pins
if {$count != [llength [$block getBTerms]]} { error "$count pins of release 1.0 for [llength [$block getBTerms]] ports" }

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
