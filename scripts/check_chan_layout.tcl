# Holds the placed partition (DEF in CHECK_DEF) to its floorplan and scan targets
source $::env(FLOW_DIR)/chan/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0
proc judge {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
# A placed layout has yet to gain the back end's buffers, which the floorplan
# leaves room for; a routed one is held to the target itself.
set used [expr {$cell_area / ($core_width * $core_height)}]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]] > 0}]
set expected [expr {$routed ? $utilization : $utilization / (1 + $back_end_growth)}]
judge [expr {abs($used - $expected) <= 0.03}] \
    "utilization [format %.3f $used] against [format %.3f $expected] +- 0.03 ([format %.1f $cell_area] um2 in [format %.1f $core_width] x [format %.1f $core_height] um)"
judge [expr {abs($core_height / $core_width - $aspect) <= 0.02 * $aspect}] \
    "core height over width [format %.3f [expr {$core_height / $core_width}]] against $aspect"
judge [expr {$outside == 0}] "cells outside the core, in the keep-out to the die edge: $outside"

# Pins
set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    dict set layers [[$box getTechLayer] getName] 1
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[regexp {^(phy_|ch_clk$|ch_rst_n$)} $name]} {
        set side [expr {[$box yMin] == [$die yMin] ? "ok" : "not on the south edge"}]
    } else {
        set side [expr {[$box yMax] == [$die yMax] ? "ok" : "not on the north edge"}]
    }
    if {[regexp {^(slot|act|trr|rsv_req|rsv_gnt)([01])} $name -> family pc] || [regexp {^ref_tick\[([01])\]$} $name -> pc]} {
        if {$pc == 0 && $x >= $center} { set side "PC 0 port on the east half" }
        if {$pc == 1 && $x <= $center} { set side "PC 1 port on the west half" }
    }
    if {$side ne "ok"} { lappend misplaced "$name $side" }
}
judge [expr {![llength $misplaced]}] "pin sides and halves: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
judge [expr {[dict keys $layers] eq $pin_layer}] "signal pins on [dict keys $layers], expected $pin_layer"

# Routing layers and supply pins
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
judge [expr {$max_layer eq "M6"}] "flow routes up to $max_layer"
set high {}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
}
judge [expr {![llength $high]}] "supply wires above $max_layer: [llength [lsort -unique $high]]"
judge [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "supply pins on [dict keys $supply_layers], expected $supply_pin_layer"

# Clock trees and domains, traced from the netlist alone
proc tree_of {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "[[lindex [$net getBTerms] 0] getName]/$inverted" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName] kind]} { return "[$cell getName]/$inverted" }
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        set iterm [$cell findITerm A]
    }
}
proc domain_of {inst} {
    set queue [list [$inst findITerm CLK]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {ch_clk core_clk}} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && ![string match SDF* [[$cell getMaster] getName]]} { lappend queue $input }
        }
    }
    return other
}
proc next_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|INV)} $master]} {
                # Repair buffers on a long scan hop are part of the chain
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return $loads
}

# Chains
set scan_total 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total } }
set visited {}
set lengths {}
set hops {}
set chain_faults {}
set bterm_count 0
foreach bterm [$block getBTerms] { if {[string match scan_in* [$bterm getName]]} { incr bterm_count } }
judge [expr {$bterm_count == $chain_count}] "scan inputs: $bterm_count, expected $chain_count"
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set latch_before {}
    set pending_latch ""
    while {$net ne "NULL"} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {[string match DLL* [[$cell getMaster] getName]]} {
            set pending_latch $cell
            set net [[$cell findITerm Q] getNet]
            continue
        }
        if {[dict exists $visited $cell]} { lappend chain_faults "chain $k loops at [$cell getName]"; break }
        dict set visited $cell 1
        lappend latch_before $pending_latch
        set pending_latch ""
        lappend flops $cell
        set net [[$cell findITerm QN] getNet]
    }
    lappend lengths [llength $flops]

    # The chain must reach its scan output, directly or through one buffer
    set out [$block findBTerm "scan_out\[$k\]"]
    set reached 0
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    while {[llength $nets] && $out ne "NULL"} {
        set nets [lassign $nets net]
        if {[$out getNet] eq $net} { set reached 1 }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} { lappend nets [[$cell findITerm Y] getNet] }
        }
    }
    if {!$reached} { lappend chain_faults "chain $k does not reach scan_out\[$k\]" }

    # A lockup at every change of clock tree, clocked by the tree it leaves
    set previous ""
    foreach flop $flops latch $latch_before {
        if {$previous ne ""} {
            set change [expr {[tree_of $flop] ne [tree_of $previous]}]
            if {$change && $latch eq ""} { lappend chain_faults "chain $k: no lockup before [$flop getName]" }
            if {!$change && $latch ne ""} { lappend chain_faults "chain $k: lockup inside one tree before [$flop getName]" }
            if {$latch ne "" && [[$latch findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                lappend chain_faults "chain $k: lockup [$latch getName] not on the clock of the flop before it"
            }
            lassign [$flop getLocation] x1 y1
            lassign [$previous getLocation] x0 y0
            lappend hops [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        }
        set previous $flop
    }

    # The last flop is no synchronizer's first stage
    if {[llength $flops]} {
        set last [lindex $flops end]
        set domain [domain_of $last]
        set foreign 0
        set queue [list [list [$last findITerm D] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item iterm depth
            set net [$iterm getNet]
            if {$net eq "NULL" || $depth > 8 || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[domain_of $cell] ne $domain} { incr foreign }
            } elseif {![regexp {^(DFF|DLL|DHL|ICG)} $master]} {
                foreach input [$cell getITerms] { if {[$input isInputSignal]} { lappend queue [list $input [expr {$depth + 1}]] } }
            }
        }
        if {$foreign == 1} { lappend chain_faults "chain $k ends on a synchronizer's first stage [$last getName]" }
    }
}
set chained [tcl::mathop::+ {*}$lengths]
judge [expr {$chained == $scan_total && $scan_total > 0}] "scan flops on the chains: $chained of $scan_total, chains of $lengths"
judge [expr {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0 && [tcl::mathfunc::max {*}$lengths] <= 1.1 * [tcl::mathfunc::min {*}$lengths] + 8}] "chain lengths balanced"
set mean_hop [expr {[llength $hops] ? [tcl::mathop::+ 0.0 {*}$hops] / [llength $hops] : 1e9}]
judge [expr {$mean_hop <= 10.0}] "chains ordered by location: mean step [format %.2f $mean_hop] um, at most 10"
judge [expr {![llength $chain_faults]}] "chain structure: [llength $chain_faults] faults [lrange $chain_faults 0 4]"

puts "$failures failed"
if {$failures} { exit 1 }
