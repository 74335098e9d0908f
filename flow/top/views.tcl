# Hand-off views of the routed top, one corner and one mode a session

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)
foreach lib [concat $::env(LIBS) $::env(SRAM_LIB) $::env(CHAN_LIB)] { read_liberty $lib }
read_db $::env(FINAL_DB)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/cseq_top_${corner}_$mode.spef
read_spef $views/cseq_top_${corner}_$mode.spef
if {$mode eq "func"} {
    file rename -force $views/cseq_top_${corner}_$mode.spef $views/cseq_top_$corner.spef
} else {
    file delete $views/cseq_top_${corner}_$mode.spef
}

# Constraints without the port drivers, which would count a library buffer into every arc of the view
set ::clock_tree_built 1
set source [open $::env(SDC)]
set sdc [open $views/view_${corner}_$mode.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc
read_sdc $views/view_${corner}_$mode.sdc

if {$mode eq "func"} {
    write_timing_model -library_name cseq_top_$corner $views/cseq_top_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/cseq_top.lef
        write_verilog $views/cseq_top.v
        write_verilog -include_pwr_gnd $views/cseq_top.pg.v
    }
}
# The hand-off copy has every reference pin and delay resolved, and no port drivers
if {$corner eq "SS"} { write_sdc $views/cseq_top.$mode.resolved.sdc }
