source [file dirname [info script]]/../lib/bumps.tcl
source [file dirname [info script]]/../lib/straps.tcl

# top grid
# M5 to M7 stop at the keep-out's routing blockages, and only M8 and M9 cross it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_step -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps alternate every 5.4 um. Their offset keeps every strap clear of the lanes' side edges,
# where a strap that overhangs a lane by a few nanometres gets no via.
set m7_step 5.4
set lane_edges [list $lane_width $east_x]
set m7_offset 0.0
set clearance 0.0
for {set offset 0.0} {$offset < $m7_step} {set offset [expr {$offset + 0.064}]} {
  set nearest $m7_step
  foreach edge $lane_edges {
    set distance [expr {abs(fmod($edge - $offset + 10 * $m7_step, $m7_step))}]
    set nearest [expr {min($nearest, $distance, $m7_step - $distance)}]
  }
  if {$nearest > $clearance} {
    set clearance $nearest
    set m7_offset $offset
  }
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_step - 0.544}] -pitch [expr {2 * $m7_step}] \
  -offset $m7_offset

# bump straps
set first_x [lindex [bump_axis $die_width] 0]
set first_y [lindex [bump_axis $die_height] 0]
set strap_spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}]
set m9_offset [bump_strap_offset VDD $first_x]
set m8_offset [bump_strap_offset VDD $first_y]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $strap_spacing -pitch $bump_strap_pitch \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $strap_spacing -pitch $bump_strap_pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes, fed from M7 onto their M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sfc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# top macros, fed from M5 onto their M4 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
