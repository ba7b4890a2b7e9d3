set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl

# Macro origins go on a 0.432 um grid, a common multiple of the 0.054 um site and the 0.048 um M4 and
# M5 pitches, so that the macros' M4 pins sit on routing tracks.
proc snap {value} {
  return [expr {round($value / 0.432) * 0.432}]
}

proc place_ram {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x] [snap $y]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

source [file dirname [info script]]/straps.tcl

# Pins of one group sit on the north edge from x onwards, one every pitch um, on M5 tracks.
proc place_pin_row {pins x pitch} {
  set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach pin $pins {
    while {![clear_of_straps $x]} {
      set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$top - 0.12}]] -pin_size {0.024 0.24}
    set x [expr {$x + $pitch}]
  }
  return $x
}

# outline, macros and pins
source $block_dir/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
source $block_dir/macros.tcl
source $block_dir/pins.tcl

# taps
# Rows stop 2 um short of each macro, and a tap stands every 25 um and at both ends of every row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# scan flops
source [file dirname [info script]]/scan.tcl

# power grid
source [file dirname [info script]]/pdn.tcl
source $block_dir/pdn.tcl
pdngen

check_macros
check_supplies
write_db $build/2_floorplan.odb
