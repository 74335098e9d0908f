# Synthesis of one level, driven by the variables that tools.mk exports
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIBS_SS)
foreach lib $::env(MACRO_LIBS_SS) { read_liberty $lib }
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)

# Settings
# Registers keep their names, values and polarity, so that the sign-off
# checks that pair registers with the RTL can follow every one of them.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
