# Technology, libraries and the partition's abstract for every stage of the top

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(CHAN_LEF)

# Slow corner only. The SRAM has a typical view alone, which the SDC derates by 10%.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(CHAN_LIB)
