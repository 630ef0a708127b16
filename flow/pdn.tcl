# mctf power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the M5 straps up between the reserved M7 tracks
# Every fourth M7 track stays empty, and the via stack from M5 to M8 lands on M7,
# so each strap is centered midway between two reserved tracks. The pitch of
# 5.376 um puts a strap into every bank channel. With a wider pitch the grid
# generator adds channel straps of its own, off that grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [expr {[lindex [$m7_grid getGridPatternX 0] 0] / double($dbu)}]
set m7_step [expr {[lindex [$m7_grid getGridPatternX 0] 2] / double($dbu)}]
set reserved_pitch [expr {4 * $m7_step}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 0.12
set strap_spacing [expr {$reserved_pitch - $strap_width}]
set strap_pitch [expr {21 * $reserved_pitch}]
set first_center [expr {$m7_origin + $reserved_pitch / 2}]
while {$first_center - $strap_width / 2 < $core_left + 1.0} {
  set first_center [expr {$first_center + $reserved_pitch}]
}
set strap_offset [format %.4f [expr {$first_center - $strap_width / 2 - $core_left}]]

# Build the core grid
# M1 and M2 rails, sparse M5 straps that also cross the SRAM M4 supply pins,
# and the M8 and M9 mesh, whose M9 straps are the block supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
# Keep the M8 straps narrower than the M6 limit
# The via stack from M5 to M8 lands on M6 as tall as the M8 strap, and the kit
# allows M6 shapes at most 0.64 um tall. Narrow straps at twice the density
# block fewer M6 tracks and shorten the M5 legs from the SRAM pins.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 1.6 -pitch 9.6 -offset 4.0

# Space the M9 straps 10 um apart
# Each SRAM draws about 5 mA at one spot, and the M8 strap over it carries
# that sideways to the nearest M9 strap. At a 40 um pitch that leg alone cost
# over 1% of the supply. M9 holds only the grid, so the pitch costs no track.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join M5 to M8 by via stacks, landing only on M6 and M7
# The kit spaces V6 cuts wider than the generator does by default.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}

# Join the mesh
# M8 to M9 cuts need the wider pitch, or the GDS check fails on them.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Connect the SRAM M4 supply pins to the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid banks -layers {M4 M5}
