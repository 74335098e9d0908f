source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/6_detail_place.odb
set mode $::env(MODE)
read_sdc $::env(SDC_[string toupper $mode])
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Placed timing at SS with ideal clocks, scan flops, clock gates, derates and uncertainty
set reports $::env(RESULTS)/reports
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/timing_$mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/timing_$mode.rpt
set file [open $reports/timing_$mode.rpt a]
puts $file "mode $mode wns [format %.1f $wns] ps tns [format %.1f $tns] ps hold [format %.1f $hold] ps"
close $file
