source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1

# Constraints without the port drivers, which would count the slow library's
# buffer into every arc of the view
set abstract $::env(ABSTRACT)
set source [open $::env(SDC_FUNC)]
set sdc [open $abstract/view_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc
read_sdc $abstract/view_$::env(CORNER).sdc
# Extracted wires once routed; CI writes views of the placed partition on estimates
set routed [expr {[llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] { $net getWire }] NULL]] > 0}]
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $abstract/$::env(CORNER).spef
    read_spef $abstract/$::env(CORNER).spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name cseq_chan_$::env(CORNER) $abstract/cseq_chan_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} { write_abstract_lef -bloat_occupied_layers $abstract/cseq_chan.lef }
