# Top power grid

# Strap sizes
set strap_pitch_m7 5.4
set strap_width_m7 0.544
set strap_pitch_m8 6.4
set strap_pitch_m9 8.0
set mesh_width 2.0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the mesh on the die, with a VDD strap of each layer on the centre lines. The bumps are
# centred the same way at a 20 um step, half the M9 pitch off a VDD strap, so every 16 um pad
# lies across the two M9 straps of its own net 4 um either side of its centre. M8 takes no
# bumps and runs at a finer pitch.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set offset_m8 [expr {fmod(([$die yMax] - [$die yMin]) / 2.0 / $dbu, $strap_pitch_m8)}]
set offset_m9 [expr {fmod(([$die xMax] - [$die xMin]) / 2.0 / $dbu, $strap_pitch_m9)}]

# Rails in the spine, M7 straps over the whole die, and the M8 and M9 mesh with pins on M9. The
# M7 pitch is kept below the width of the smallest register file, so that straps of both nets
# cross each array.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -pitch $strap_pitch_m7 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$strap_pitch_m8 / 2 - $mesh_width}] \
  -pitch $strap_pitch_m8 -offset $offset_m8 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$strap_pitch_m9 / 2 - $mesh_width}] \
  -pitch $strap_pitch_m9 -offset $offset_m9 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the M2 rails to the M7 straps end in V6 arrays: at pdngen's default 66 nm cut
# pitch their cuts stand 34 nm apart, where the kit's rules want 45 (47,309 V6.S.1-2-3 markers
# in run top_signoff_2), so they take the 78 nm pitch of the other V6 arrays. Each stack is at
# most three cuts wide: at the full 0.544 um strap width its M3 to M5 pads were 0.5 um long and
# closed 14 M3 tracks across each rail under a strap, and the router left 138 M3 shorts to VDD
# and VSS at such stacks (run top_route_6). Three cuts close five tracks. The lower stacks carried
# 0.18 mV of VDD's and 0.40 mV of VSS's worst drop with seven cuts.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid top -layers {M7 M8}

# Space the upper cuts as the kit's rules need, since pdngen's default arrays are too dense there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps drop onto the slices' M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pgdir_slice -orient {R0 MX}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# M5 straps cross the arrays to reach their M4 supply pins, and M6 straps join them to M7,
# which runs the same way as M5. Each array draws about 7.5 mW through M4 pins that are only
# 0.096 um wide, so the M5 straps stand close and wide to shorten the current's path along M4.
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -orient {R0 MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
# The offset keeps every M5 strap clear of the pin ends of both array sizes, where pdngen would
# drop its vias (PDN-0195).
add_pdn_stripe -grid arrays -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.87
add_pdn_stripe -grid arrays -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}
add_pdn_connect -grid arrays -layers {M6 M7} -cut_pitch 0.078
