source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/5_scan_stitch.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Repair
# scan_en reaches every scan flop. A fanout limit on its port alone gives it a
# buffer tree and leaves the data nets, which placement has already sized, as they are.
set_max_fanout 16 [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS)/6_detail_place.odb
write_def $::env(RESULTS)/6_detail_place.def
