# Reads one level's DEF for the figure scripts

source [file join [file dirname [info script]] report.tcl]

foreach name {TECH_LEF CELL_LEFS DEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir [file dirname $::env(REPORT)]
set lefs [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)]
if {[info exists ::env(MACRO_LEFS)]} {
  lappend lefs {*}$::env(MACRO_LEFS)
}
foreach file [list {*}$lefs $::env(DEF)] {
  if {![file readable $file]} {
    give_up "input missing: $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)
say "layout $::env(DEF)"

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Kinds of instance: hardened blocks and SRAMs, taps, fill and decap, and standard cells
proc cell_kind {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return fill
  }
  return cell
}
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}
