source $::env(FLOW_DIR)/chan/settings.tcl
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS)/3_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Placement
# Clocks are ideal here, so timing weights come from the data paths alone.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS)/4_global_place.odb
write_def $::env(RESULTS)/4_global_place.def
