# Copy of a level's DEF (OUT_DEF) with one buffer under a name that no step of the flow gives

source [file join [file dirname [info script]] .. area_power read_layout.tcl]

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master spare_buffer]
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
say "[$inst getName] ([$master getName]) added"

write_def $::env(OUT_DEF)
finish
