source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/6_detail_place.odb
set reports $::env(RESULTS)/reports
file mkdir $reports

# Constraints that match nothing
# Every query of the constraints is repeated for each of its patterns, and a
# pattern that finds no object is written down.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::found_$command
    catch { rename ::$command {} }
    set body [string map [list @ $command] {
        set skip 0
        foreach word $args {
            if {$skip} { set skip 0; continue }
            if {$word in {-filter -of_objects}} { set skip 1; continue }
            if {[string match -* $word]} continue
            foreach pattern $word {
                if {![llength [::sta::found_@ -quiet $pattern]]} { lappend ::unmatched "@ $pattern" }
            }
        }
        return [::sta::found_@ {*}$args]
    }]
    proc ::sta::$command args $body
    proc ::$command args $body
}
set mode $::env(MODE)
source $::env(SDC_[string toupper $mode])
set file [open $reports/unmatched_$mode.rpt w]
foreach item $::unmatched { puts $file $item }
close $file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup_$mode.rpt

# Macros, placement and supplies, once
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set file [open $reports/macros.rpt w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts $file "illegal [$inst getName]"
        }
    }
    close $file
    set file [open $reports/placement.rpt w]
    if {[catch { check_placement -verbose } message]} { puts $file $message }
    close $file

    # Supplies
    set file [open $reports/supplies.rpt w]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts $file "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { puts $file "grid $net: $message" }
    }
    close $file
}
