# Top power grid: rails, M5 and M6 over the band, M7 straps over everything, M8 and M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# The M8 and M9 straps repeat every BUMP_PITCH / 5 with the two nets half a pitch apart, so a strap of each
# net runs through the middle of every bump of that net (VDD bumps and VSS bumps sit BUMP_PITCH / 2 apart).
set mesh_pitch [expr {$::env(BUMP_PITCH) / 5.0}]
set mesh_width $::env(MESH_WIDTH)
set mesh_offset [expr {fmod($::env(BUMP_ORIGIN), $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# Standard cells and the band
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias M6 to M7 and M8 to M9 at their default pitch break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partition -macro -cells $::env(CHAN_MASTER) -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps over the M4 supply pins, joined to the band's M6 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo $::env(SRAM_GRID_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
