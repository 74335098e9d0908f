# Counts of a routed layout's router markers and wiring faults, in router_markers and wiring_faults

detailed_route -check_only -output_drc $::env(ROUTER_CHECK_REPORT)
set stream [open $::env(ROUTER_CHECK_REPORT)]
set router_markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set wiring_faults [check_wiring]
