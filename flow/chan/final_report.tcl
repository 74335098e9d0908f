source $::env(FLOW_DIR)/chan/settings.tcl

# One corner and one mode a session, as sign-off times them
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(LIBS) { read_liberty $lib }
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/$::env(FINAL_STAGE).odb
set reports $::env(RESULTS)/reports
set views $::env(RESULTS)/views
file mkdir $views

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views/cseq_chan_${corner}_$mode.spef
write_spef $spef
read_spef $spef
if {$mode eq "func"} {
    file rename -force $spef $views/cseq_chan_$corner.spef
    if {$corner eq "SS"} {
        write_verilog $views/cseq_chan.v
        write_verilog -include_pwr_gnd $views/cseq_chan.pg.v
    }
} else {
    file delete $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
# The hand-off copy has every reference pin and delay resolved
if {$corner eq "SS"} { write_sdc $views/cseq_chan.$mode.sdc }

set report $reports/final_${mode}_$corner.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
puts $file "mode $mode corner $corner wns [format %.1f $wns] ps tns [format %.1f $tns] ps hold [format %.1f $hold] ps"
close $file
puts "final: mode $mode corner $corner wns [format %.1f $wns] ps tns [format %.1f $tns] ps hold [format %.1f $hold] ps"

# Clock arrival at the registers, for the top's tree
if {$mode eq "func"} {
    set file [open $reports/clock_latency_$corner.txt w]
    foreach clock {ch_clk core_clk} {
        puts $file "$clock [format %.1f [mean_clock_arrival $clock]]"
    }
    close $file
}
