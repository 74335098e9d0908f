# Copy of a level's DEF (OUT_DEF) with one buffer under a name that no step of the flow gives and, where
# the level has spares (SPARE_REACH), without cluster c00 and with c01's first spare flop's clock untied

source [file join [file dirname [info script]] .. area_power read_layout.tcl]

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master stray_buffer]
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
say "[$inst getName] ([$master getName]) added"

if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  set removed 0
  foreach spare [$block getInsts] {
    if {[string match spare_c00_* [$spare getName]]} {
      odb::dbInst_destroy $spare
      incr removed
    }
  }
  say "$removed cells of spare cluster c00 removed"
  set flop [$block findInst spare_c01_flop1]
  if {$removed == 0 || $flop eq "NULL"} {
    give_up "no spare cluster c00 or no spare_c01_flop1 in $::env(DEF)"
  }
  $flop setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  say "spare_c01_flop1/CLK taken off its tie"
}

write_def $::env(OUT_DEF)
finish
