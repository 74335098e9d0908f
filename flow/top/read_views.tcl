# Technology, both timing corners and the partition's abstract, for the stages from the clock tree on

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)

# Setup is judged at SS and hold at SS and FF. The SRAM has a typical view only, which serves both
# corners and is derated by 10% in the constraints.
define_corners ss ff
set corner_libs(ss) [concat $::env(LIBS) $::env(SRAM_LIB) $::env(CHAN_LIB)]
set corner_libs(ff) [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(CHAN_LIB_FF)]
foreach corner {ss ff} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
