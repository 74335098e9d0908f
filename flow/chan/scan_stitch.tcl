source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock trees
# A tree is named by the first cell before a clock pin that is no buffer or
# inverter (a root mux, a clock gate) or by the port, and by its polarity.
proc clock_tree {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "[[lindex $bterms 0] getName]/$inverted" : "none"}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master kind]} {
            return "[$inst getName]/[[$driver getMTerm] getName]/$inverted"
        }
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        set iterm [$inst findITerm A]
    }
}

# Domain of a tree: the functional clock port behind it, found by walking back
# through every combinational cell and the clock pins of clock gates.
proc sequential {inst} {
    regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}
proc tree_domain {iterm} {
    set queue [list $iterm]
    set seen {}
    set ports {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend queue [$inst findITerm CLK]
        } elseif {![sequential $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    foreach domain {ch_clk core_clk} { if {$domain in $ports} { return $domain } }
    return other
}

# Flops in the data cone of a flop
proc data_sources {inst} {
    set queue [list [list [$inst findITerm D] 0]]
    set sources {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item pin depth
        set net [$pin getNet]
        if {$net eq "NULL" || $depth > 8 || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[sequential $source]} {
            lappend sources $source
        } else {
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend queue [list $input [expr {$depth + 1}]] }
            }
        }
    }
    return $sources
}

# Scan flops by tree, each tree in a snake through stripes of eight rows
set stripe [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set tree_flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set tree [clock_tree $clock]
    if {![dict exists $domain_of $tree]} { dict set domain_of $tree [tree_domain $clock] }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    dict lappend tree_flops $tree [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# Tree order: core_clk trees, then ch_clk trees, then the last core_clk tree,
# so that every chain starts and ends in core_clk like the ports it sits on.
set core_trees {}
set ch_trees {}
foreach tree [lsort [dict keys $tree_flops]] {
    set domain [dict get $domain_of $tree]
    if {$domain eq "ch_clk"} { lappend ch_trees $tree } else { lappend core_trees $tree }
    puts "Clock tree $tree ($domain): [llength [dict get $tree_flops $tree]] scan flops"
}
set order [concat [lrange $core_trees 0 end-1] $ch_trees [lrange $core_trees end end]]

# No chain part ends on a synchronizer's first stage, since a lockup latch or a
# port would then take its output. A first stage is a flop whose data cone
# holds exactly one flop of the other domain. Queue entry data read in core_clk
# meets several entries and is no synchronizer.
proc first_stage {inst tree domain_of} {
    set domain [dict get $domain_of $tree]
    set foreign 0
    foreach source [data_sources $inst] {
        if {[string match SDFH* [[$source getMaster] getName]]} {
            set other [clock_tree [$source findITerm CLK]]
            if {[dict exists $domain_of $other] && [dict get $domain_of $other] ne $domain} { incr foreign }
        }
    }
    return [expr {$foreign == 1}]
}

# Chains
# Chain k takes the k-th share of every tree, so each chain covers one band
# of the core and changes tree once per tree. A part that would end on a first
# stage ends on the last flop before it that is none.
set chains [lrepeat $chain_count {}]
foreach tree $order {
    set flops [lsort -index 0 -integer [lsort -index 1 -integer [dict get $tree_flops $tree]]]
    set count [llength $flops]
    for {set k 0} {$k < $chain_count} {incr k} {
        set first [expr {$k * $count / $chain_count}]
        set last [expr {($k + 1) * $count / $chain_count - 1}]
        set part [lmap flop [lrange $flops $first $last] { list $tree [lindex $flop 2] }]
        for {set i [expr {[llength $part] - 1}]} {$i >= 0} {incr i -1} {
            if {![first_stage [lindex $part $i 1] $tree $domain_of]} break
        }
        if {$i >= 0 && $i < [llength $part] - 1} {
            set part [concat [lreplace $part $i $i] [list [lindex $part $i]]]
        }
        lset chains $k [concat [lindex $chains $k] $part]
    }
}

for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $chain $i] tree inst
        if {$tree ne [lindex $chain end 0]} { error "chain $k has no flop to end on" }
        if {![first_stage $inst $tree $domain_of]} break
    }
    if {$i < [llength $chain] - 1} {
        set last [lindex $chain $i]
        lset chains $k [concat [lreplace $chain $i $i] [list $last]]
        puts "Chain $k ends on [[lindex $last 1] getName] in place of a synchronizer's first stage"
    }
}

# Stitch
# SI takes the previous QN, so the chains invert at every flop. Where a chain
# leaves one tree for another, a negative-level latch on the previous flop's
# clock holds the bit for half a cycle against the skew between the trees.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $previous
    }
    set previous_tree ""
    set previous_clock ""
    set position 0
    foreach member [lindex $chains $k] {
        lassign $member tree inst
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$position"]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            set previous [odb::dbNet_create $block "scan_lockup_${k}_${position}_q"]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${k}_$position"]
            $qn connect $previous
        }
        set previous_tree $tree
        set previous_clock [[$inst findITerm CLK] getNet]
        incr position
    }

    # The port buffer or the port itself takes the last flop in place of its tie
    set port [$block findBTerm "scan_out\[$k\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        $port disconnect
        $port connect $previous
    }
    puts "Chain $k: $position scan flops"
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
global_connect
puts "Stitched $chain_count chains with $lockups lockup latches"

write_db $::env(RESULTS)/5_scan_stitch.odb
write_def $::env(RESULTS)/5_scan_stitch.def
