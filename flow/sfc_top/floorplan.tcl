source [file dirname [info script]]/settings.tcl

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

source [file dirname [info script]]/../lib/straps.tcl

# outline
# The east lanes stand a whole number of lane steps from the west lanes, rounded westward to keep the
# channel within its limit. A lane step of two strap steps (10.8 um, 25 macro grid steps) keeps every
# lane on the 0.432 um macro grid and in the same phase of the M5 straps. The north lanes are rounded
# upward to the macro grid to keep the band, and the die is then rounded up to whole sites and rows.
set lane_master [[ord::get_db] findMaster sfc_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set lane_step [expr {2 * $strap_step}]
if {abs($lane_step / $macro_grid - round($lane_step / $macro_grid)) > 1e-6} {
  utl::error FLW 32 "the lane step of $lane_step um is off the $macro_grid um macro grid"
}
set east_x [expr {floor(($lane_width + $lane_gap) / $lane_step + 1e-6) * $lane_step}]
set north_y [expr {ceil(($lane_height + $band_height) / $macro_grid - 1e-6) * $macro_grid}]
set die_width [expr {ceil(($east_x + $lane_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil(($north_y + $lane_height) / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]

# The rails of the bottom and top rows would stand half outside the die, so those rows are dropped.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}
