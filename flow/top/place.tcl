# Top placement: first global placement, scan stitching, timing-driven global placement, detailed placement

set flow_dir [file dirname [info script]]
source $flow_dir/read_design.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# First placement, for the order of the scan chains
global_placement -density $::env(PLACE_DENSITY) -skip_routability
write_db $::env(RESULTS)/3_1_place_gp_scan.odb
write_def $::env(RESULTS)/3_1_place_gp_scan.def

source $flow_dir/scan_stitch.tcl
write_db $::env(RESULTS)/3_2_scan.odb
write_def $::env(RESULTS)/3_2_scan.def
write_verilog $::env(RESULTS)/3_2_scan.v

# Timing-driven placement with the stitched chains
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $::env(RESULTS)/3_3_place_gp.odb
write_def $::env(RESULTS)/3_3_place_gp.def

# Slew, capacitance and fanout repair, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design
write_db $::env(RESULTS)/3_4_place_resized.odb
write_def $::env(RESULTS)/3_4_place_resized.def

detailed_placement

# Setup repair with ideal clocks. The long hops of the configuration copies and the scan
# links need their buffers sized for timing, which the slew repair above does not do.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
write_db $::env(RESULTS)/3_5_place_dp.odb
write_def $::env(RESULTS)/3_5_place_dp.def
write_verilog $::env(RESULTS)/3_5_place_dp.v

# Placed timing at the slow corner, clocks ideal
estimate_parasitics -placement
set report $::env(REPORTS)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  total negative slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
