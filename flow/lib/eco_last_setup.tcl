set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner [string tolower $corners] {
  read_spef -corner $corner $::env(SPEF_IN)
}

# last setup misses after the clock stage, by flavor swaps
# The route ECO swaps flavors on the paths under 8 ps and the wire ECO delays capture clocks on those
# under 12 ps, but the clock stage moves the clocks after both. On the fifth 1.1 top build its SLVT
# clock drivers took the worst path at SS from +11.10 to +9.51 ps, from m_axis_tready into tile_done
# through an AND4x1 that drives 20.7 fF at a 267 ps slew, under the +10 ps that the top keeps at SS.
# Here each path under the margin has its slowest stage with a faster flavor swapped, as in the route
# ECO; a flavor has the same layout, so no wire moves. A swap that takes the hold of any path through
# the cell at FF under the hold margin is taken back, and the cell is left alone.
set margin 11.0
set hold_floor 12.0
set fast_corner [expr {"ff" in [string tolower $corners] ? "ff" : ""}]
if {$fast_corner eq ""} {
  utl::error FLW 200 "the last setup ECO needs the FF corner for hold, which this session lacks"
}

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

proc hold_through {name} {
  set path [lindex [find_timing_paths -through [get_cells $name] -path_delay min -corner $::fast_corner] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

tee -variable before {report_worst_slack -max}
tee -variable before_hold {report_worst_slack -min}
set swaps 0
set refused {}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin]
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
    # pins run from the endpoint back through the data path to the launching register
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
      if {$faster ne "" && ![dict exists $chosen $name] && ![dict exists $refused $name] && $delay > $best_delay} {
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
  set kept 0
  dict for {name cell} $chosen {
    set old [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] $cell
    set hold [hold_through $name]
    if {$hold < $hold_floor} {
      replace_cell [get_cells $name] $old
      dict set refused $name 1
      utl::info FLW 201 [format "%s kept as %s: as %s, hold through it at FF would be %.2f ps" $name $old $cell $hold]
      continue
    }
    incr swaps
    incr kept
    utl::info FLW 202 "$name from $old to $cell"
  }
  utl::info FLW 203 [format "round %d: %d paths below %.0f ps, %d swaps" $round $path_count $margin $kept]
}

tee -variable after {report_worst_slack -max}
tee -variable after_hold {report_worst_slack -min}
utl::info FLW 204 "$swaps swaps; before: [string trim $before], [string trim $before_hold]; after: [string trim $after], [string trim $after_hold]"
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 205 "hold fails after the flavor swaps"
}
write_db $::env(DESIGN_OUT)
