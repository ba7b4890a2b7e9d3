set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, extracted in a session of their own
foreach corner [string tolower $corners] {
  read_spef -corner $corner $::env(SPEF_IN)
}
tee -variable before {report_worst_slack -max}
tee -variable before_hold {report_worst_slack -min}

# flavor swaps on the failing paths
# Every threshold flavor of a cell has the same layout but its implant, so a swap needs no new wires.
# On each path below the margin, the stage with the longest delay that has a faster flavor is swapped,
# and the paths are timed again. repair_timing restricted to such moves crashed here.
set margin 8.0
proc faster_flavor {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set swaps 0
for {set round 0} {$round < 40} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  # The paths' pins are read out by name first, because later timing queries free the path objects.
  set paths [lmap end $ends { lmap pin [[$end path] pins] { get_full_name $pin } }]
  set path_count [llength $ends]
  set chosen {}
  foreach names $paths {
    set best {}
    set best_delay -1.0
    set pins [lmap name $names { get_pins $name }]
    # pins run from the endpoint back through the data path to the launching register, whose output ends the search
    for {set index 1} {$index < [llength $pins] - 1} {incr index} {
      set pin [lindex $pins $index]
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram|sfc_lane)} [get_property $inst ref_name]]} {
        break
      }
      if {[get_property $pin direction] ne "output"} continue
      set delay [expr {[pin_arrival $pin] - [pin_arrival [lindex $pins [expr {$index + 1}]]]}]
      set name [get_full_name $inst]
      set faster [faster_flavor [get_property $inst ref_name]]
      if {$faster ne "" && ![dict exists $chosen $name] && $delay > $best_delay} {
        set best $name
        set best_delay $delay
        set best_cell $faster
      }
    }
    if {$best ne {}} {
      dict set chosen $best $best_cell
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name cell} $chosen {
    replace_cell [get_cells $name] $cell
    incr swaps
  }
  utl::info FLW 83 [format "round %d: %d paths below %.0f ps, %d swaps" $round $path_count $margin [dict size $chosen]]
}

# slew
# A driver over its slew limit gets a faster flavor too. The constant m_axis_tuser[3] left a buffer by
# the tie cell at the south edge, 150 um from its port.
for {set round 0} {$round < 3} {incr round} {
  tee -quiet -variable violators {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set faster [faster_flavor [get_property $inst ref_name]]
      if {$faster ne ""} {
        dict set drivers [get_full_name $inst] $faster
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name cell} $drivers {
    replace_cell [get_cells $name] $cell
    incr swaps
    utl::info FLW 84 "$name to $cell for its slew"
  }
}

tee -variable after {report_worst_slack -max}
tee -variable after_hold {report_worst_slack -min}
utl::info FLW 81 "$swaps swaps; before: [string trim $before], [string trim $before_hold]; after: [string trim $after], [string trim $after_hold]"
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 82 "hold fails after the flavor swaps"
}

write_db $build/5_3_eco.odb
