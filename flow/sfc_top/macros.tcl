# lanes
# South lanes stand upright and north lanes are mirrored, so that every lane's pins face the band.
foreach {name position} $lane_sites {
  lassign $position row column
  set x [expr {$column eq "west" ? 0 : $east_x}]
  set y [expr {$row eq "south" ? 0 : $north_y}]
  place_ram $name $x $y [expr {$row eq "south" ? "R0" : "MX"}]
}

# top macros, from the east edge westward, centred on the band
set x $die_width
set free_strips {}
foreach {gap orientation prefix} [lreverse $macro_row] {
  set matches [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $prefix.* [$inst getName]]} continue
    set inst
  }]
  if {[llength $matches] != 1} {
    utl::error FLW 30 "expected one macro under $prefix, found [llength $matches]"
  }
  set master [[lindex $matches 0] getMaster]
  set x [expr {floor(($x - $gap - [um [$master getWidth]]) / $macro_grid + 1e-6) * $macro_grid}]
  set y [expr {($lane_height + $north_y - [um [$master getHeight]]) / 2}]
  place_ram [[lindex $matches 0] getName] $x $y $orientation

  # Above and below each macro the band is kept free of cells, so that its logic stays in the
  # channel that its pins face.
  set macro_x1 [expr {$x + [um [$master getWidth]]}]
  set macro_y1 [expr {$y + [um [$master getHeight]]}]
  lappend free_strips [list $x $lane_height $macro_x1 $y] [list $x $macro_y1 $macro_x1 $north_y]
}

# keep-out
lassign $keepout_center center_x center_y
set keepout_x0 [expr {$center_x * $die_width - $keepout_size / 2}]
set keepout_y0 [expr {$center_y * $die_height - $keepout_size / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
if {$x < $keepout_x1} {
  utl::error FLW 31 "top macros reach into the keep-out"
}
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}

# rows under the keep-out and beside back-to-back macros
# The rows are cut, because the M1 and M2 rails follow the rows and a routing blockage does not stop
# the power grid, and a placement blockage left taps off their rows. A piece shorter than a strap step
# can miss every strap and leave its rails unfed, so it is dropped.
proc cut_rows {x0 y0 x1 y1} {
  global strap_step
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $y0 || [um [$box yMin]] >= $y1} continue
    if {[um [$box xMax]] <= $x0 || [um [$box xMin]] >= $x1} continue
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set end_x [$box xMax]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x0] - $origin_x) / $step}]
    set least_sites [expr {int(ceil([dbu $strap_step] / double($step)))}]
    if {$west_sites >= $least_sites} {
      odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orientation HORIZONTAL $west_sites $step
    }
    set east_start [expr {$origin_x + (([dbu $x1] - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($end_x - $east_start) / $step}]
    if {$east_sites >= $least_sites} {
      odb::dbRow_create $block ${name}_east $row_site $east_start $origin_y $orientation HORIZONTAL $east_sites $step
    }
  }
}

cut_rows $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach strip $free_strips {
  cut_rows {*}$strip
}
