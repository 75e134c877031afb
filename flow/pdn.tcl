set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP POSITIONS
# Each M5 strap stands midway between the two M7 tracks that the block keeps in a group of
# three, and its via stack up to M8 lands on one of those tracks, so the decoder's M7 tracks
# stay clear. The VSS strap is one group east of its VDD strap, and a pair repeats every 28
# groups (5.376 um). Most of the static drop lies between the rails and the M5 straps, which
# is why the pairs stand this close.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set group [expr {[lindex $m7_tracks 3] - [lindex $m7_tracks 0]}]
set strap_width 0.12
set core_x0 [[$block getCoreArea] xMin]
set first_centre [expr {[lindex $m7_tracks 0] + $group / 2}]
while {$first_centre - $strap_width * $dbu / 2 < $core_x0 + $group} { set first_centre [expr {$first_centre + $group}] }
set m5_offset [expr {($first_centre - $core_x0) / $dbu - $strap_width / 2}]
set m5_spacing [expr {$group / $dbu - $strap_width}]
set m5_pitch [expr {28 * $group / $dbu}]

# CORE GRID
# M1 and M2 rails, sparse M5 straps and an M8 and M9 mesh whose M9 straps are the block's
# supply pins. No supply strap runs on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep V6 and V8 at the spacing that the kit's rules ask for. The M7 landing of
# each stack is one wire wide and on a block track. Six rows of cuts keep the M6 landing
# under the 0.64 um that M6 allows across a wire, and give the end cut of V7 its enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -ongrid M7 -min_width_layers M7 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M6 STRAPS
# The M6 straps join only the M5 straps. They stand in a grid of their own, because pdngen
# builds no via stack from M5 to M8 through a layer that its own grid uses. Each pair stands
# midway between two M8 pairs, because the M6 landing of a stack under an M8 strap is as tall
# as that strap and shorts to any M6 strap of the other supply below it.
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 14.2
add_pdn_connect -grid lateral -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins run east to west on M4 across the whole macro, and the core's M5
# straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo 2
add_pdn_connect -grid sram -layers {M4 M5}
