source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/2_power_grid.odb

# Scan flops
# ASAP7 has no cell that swaps in place, so each flop is rebuilt as its scan
# twin under the same name and nets. SDFH has only QN, like the DFFHQN that
# synthesis maps to. Flops with an asynchronous reset have no twin and stay.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
foreach flop $flops {
    lassign $flop inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
}
global_connect
puts "Swapped [llength $flops] flops to scan flops"

write_db $::env(RESULTS)/3_scan_swap.odb
write_def $::env(RESULTS)/3_scan_swap.def
