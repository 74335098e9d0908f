source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/6_detail_place.odb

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
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cseq_chan_$::env(CORNER) $abstract/cseq_chan_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} { write_abstract_lef -bloat_occupied_layers $abstract/cseq_chan.lef }
