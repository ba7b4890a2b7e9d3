source [file dirname [info script]]/settings.tcl

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# outline
# The lanes stand on the 0.432 um macro grid, the east lanes rounded westward to keep the channel
# within its limit and the north lanes rounded upward to keep the band. The die is then rounded up to
# whole sites and rows.
set lane_master [[ord::get_db] findMaster sfc_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set east_x [expr {floor(($lane_width + $lane_gap) / $macro_grid + 1e-6) * $macro_grid}]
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
