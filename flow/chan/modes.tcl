# Both modes at both corners for the routed stages. Shift mode clocks ch_clk and core_clk from scan_clk, so
# the paths between them that the functional constraints leave untimed are timed there and repaired too.
set corner_libs(SS) $::env(LIBS)
set corner_libs(FF) $::env(LIBS_FAST)
set_mode func
set_mode shift
foreach mode {func shift} {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}

proc read_mode_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
}

# test_mode and scan_en are constants in the functional mode, so repair would pass over their nets, while
# sign-off holds every pin on them to the kit's limits. Their case analysis there is lifted for the count and
# the repair. Shift mode keeps its own, so that its hold is judged on the paths that shift uses.
proc lift_scan_constants {ports} {
  set_mode func
  unset_case_analysis [get_ports $ports]
}
