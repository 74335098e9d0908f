# Both modes at both corners, wire values and the stages' cell choices, read after the database

# The scenes come first, so that the port budgets of each mode find their registers' arrival as they are read.
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
# The kit prices clock wires at M2's resistance. Our trees run on M5 and above, so they are estimated there.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold repair may use the kit's delay cells, which the rule against the thinnest drives would bar.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
