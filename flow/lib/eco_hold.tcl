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

# hold after the wire ECO
# A register moved to another clock net, or a leaf driver moved to the middle of its sinks, changes
# the arrivals there, so hold is repaired again on the extracted wires with the route stage's margin.
# The shift session (SDC of the shift mode) repairs the scan paths the same way: the detailed routes
# moved a scan input's hold 17 ps from its global route on the third 1.1 top build.
set moves [split [string trim [read [open $::env(MOVES_IN)]]] "\n"]
set shift [expr {[string match *_shift.sdc $::env(SDC)]}]
if {$shift} {
  # as in the shift stage: a clock gate whose SE is held at 1 passes no edge in the timer
  unset_case_analysis [get_ports scan_en]
  set repair_margin 15
} else {
  set repair_margin $hold_margin
}
tee -variable before {report_worst_slack -min}
tee -variable before_setup {report_worst_slack -max}

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# last setup misses by a later capture clock
# A register whose setup slack is under skew_setup_target, with setup slack to spare on its own
# paths out and hold slack to spare on its paths in, gets a delay buffer ahead of its clock pin.
# The buffer is kept only if, timed again, the register's setup improved and its hold in and setup
# out stay above the margins; otherwise it is taken out. A register may get a second one in a later round.
set skew_setup_target 12.0
# the leaves' delay cell (gate_leaves.tcl)
set skew_cell BUFx2_ASAP7_75t_L
set skewed 0
set tried 0
set refused {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc register_slack {cell kind} {
  set worst 1e9
  if {$kind eq "from"} {
    set path [lindex [find_timing_paths -from $cell -path_delay max] 0]
    if {$path ne ""} {
      set worst [get_property $path slack]
    }
  } else {
    foreach corner [string tolower $::corners] {
      set path [lindex [find_timing_paths -to $cell -path_delay min -corner $corner] 0]
      if {$path ne ""} {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}
# The global router follows only the nets made after its incremental mode starts, so it starts
# ahead of the delay buffers.
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental
for {set round 0} {!$shift && $round < 3} {incr round} {
  set kept $skewed
  # The endpoints are read out by name first, because later timing queries free the path objects.
  set ends [lmap path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $skew_setup_target] { list [get_full_name [get_property $path endpoint]] [get_property $path slack] }]
  foreach end $ends {
    lassign $end pin_name slack
    set cell [get_cells -of_objects [get_pins $pin_name]]
    if {![string match SDFH* [get_property $cell ref_name]] || [dict exists $refused [get_full_name $cell]]} continue
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    set clock_net [get_nets -of_objects $clock_pin]
    set iterm [sta::sta_to_db_pin $clock_pin]
    lassign [[$iterm getInst] getLocation] x y
    set out_before [register_slack $cell from]
    set in_before [register_slack $cell to]
    if {$out_before < $skew_setup_target + 10 || $in_before < $repair_margin} continue
    set name skewdelay_[incr tried]
    insert_buffer -buffer_cell $skew_cell -net $clock_net -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set new_net [$iterm getNet]
    set buffer [[net_driver $new_net] getInst]
    set inst [$buffer getName]
    set after [get_property [lindex [find_timing_paths -to $cell -path_delay max] 0] slack]
    set out_after [register_slack $cell from]
    set in_after [register_slack $cell to]
    if {$after <= $slack || $out_after < $skew_setup_target || $in_after < $repair_margin} {
      # undo: the clock pin back on its net, the buffer and its net removed
      $iterm disconnect
      $iterm connect [$block findNet [get_full_name $clock_net]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      dict set refused [get_full_name $cell] 1
      utl::info FLW 135 [format "%s: a later clock (%s) gave setup %.2f from %.2f, out %.2f, hold in %.2f; taken out" \
        [get_full_name $cell] $inst $after $slack $out_after $in_after]
      continue
    }
    incr skewed
    utl::info FLW 134 [format "%s: %s ahead of its clock pin, setup %.2f to %.2f ps, out %.2f to %.2f, hold in %.2f to %.2f" \
      [get_full_name $cell] $inst $slack $after $out_before $out_after $in_before $in_after]
  }
  if {$skewed == $kept} break
}

# In mission mode a hold buffer may not cost an endpoint its setup this late. The shift session
# times the mission paths at its own slow clock, so its setup says nothing of them.
set setup_rule [expr {$shift ? "-allow_setup_violations" : ""}]
repair_timing -hold -hold_margin $repair_margin {*}$setup_rule
set added [lmap inst [$block getInsts] { if {[dict exists $existing [$inst getName]]} continue; set inst }]

# legalize the new buffers alone, then route their nets
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
proc unroute {inst touched_name} {
  upvar $touched_name touched
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}
set touched {}
foreach inst $added {
  unroute $inst touched
}

# The router reads pin access again beside a new cell, and a neighbour's pin on a net left routed
# then had no access point (DRT-1231 on dec_data[214]/SI beside a hold buffer). The nets of every
# cell within reach of a new one are routed again with it, as in the wire ECO.
set reach [ord::microns_to_dbu 0.3]
set bin [ord::microns_to_dbu 5.0]
set bins {}
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} continue
  set box [$other getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $other
}
proc cells_near {box reach} {
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  set found {}
  for {set bx [expr {$x1 / $::bin - 1}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin - 1}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::bins "$bx $by"]} continue
      foreach other [dict get $::bins "$bx $by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
        lappend found $other
      }
    }
  }
  return $found
}
set neighbours 0
foreach inst $added {
  foreach other [cells_near [$inst getBBox] $reach] {
    incr neighbours [unroute $other touched]
  }
}
utl::info FLW 136 "$neighbours nets of the new cells' neighbours routed again with them"
global_route -end_incremental

# The router can stop on a pin that had access points when it started (DRT-1231 on dec_data[214]/SI
# in its second pass, with that pin's net and its neighbours' nets routed anew), and a second
# detailed_route in the same session then did not converge. So the route runs in a session of its
# own. On that stop, the new cells beside the pin, or else the pin's own cell, step two sites away,
# with their neighbours' nets unrouted, and the route session runs again, up to three times; and so
# do the cells of a marker's nets beside it, when the route leaves a marker.
set mode [expr {$shift ? "shift" : "func"}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set routed 0
for {set attempt 0} {[llength $added] > 0} {incr attempt} {
  set unrouted $build/5_4_hold_${mode}_unrouted.odb
  set nets_file $build/5_4_hold_${mode}_nets.txt
  set route_log $build/5_4_hold_${mode}_route.log
  write_db $unrouted
  set out [open $nets_file w]
  puts $out [join [dict keys $touched] "\n"]
  close $out
  set ::env(DESIGN_IN) $unrouted
  set ::env(NETS_IN) $nets_file
  set ::env(DRC_OUT) $build/5_4_hold_${mode}_drc.rpt
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $route_log \
         [file dirname [info script]]/eco_route.tcl >/dev/null 2>@1} message]} {
    set routed 1
    break
  }
  set text [read [open $route_log]]
  # cells to step, each with its direction, and the boxes whose cells' nets are routed again
  set steps {}
  set boxes {}
  if {$attempt < 3 && [regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    # the database keeps the bus brackets of a name escaped, as the router prints it
    set pin_inst [$block findInst [file dirname $pin_name]]
    if {$pin_inst eq "NULL"} {
      set pin_inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
    }
    if {$pin_inst eq "NULL"} {
      utl::error FLW 138 "the ECO's route stopped on $pin_name, whose cell is not found"
    }
    set pin_box [$pin_inst getBBox]
    lappend boxes $pin_box
    foreach other [cells_near $pin_box [ord::microns_to_dbu 1.0]] {
      if {[dict exists $existing [$other getName]]} continue
      dict set steps $other [expr {[[$other getBBox] xMin] >= [$pin_box xMin] && $other ne $pin_inst ? 1 : -1}]
    }
    if {![dict size $steps]} {
      dict set steps $pin_inst -1
    }
    set reason $pin_name
  } elseif {$attempt < 3 && [string match {*FLW-0131*} $text] && [file exists $::env(DRC_OUT)]} {
    # A marker that the router left: on the second repaired top, M4 spacing between a wire of
    # net3863 and the keep-out's obstruction, beside the net's driver, which abutted the keep-out
    # and whose net was routed again as a neighbour of a hold buffer. The cells of the marked nets
    # within 1 um of each marker step two sites away from it; where none is that near, the marked
    # nets' nearest cell does (in a second run the same marker lay 1.76 um below the driver).
    set nets {}
    set report [open $::env(DRC_OUT)]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^\s*srcs:} $line]} {
        set nets [regexp -all -inline {net:(\S+)} $line]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lassign [lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}] x1 y1 x2 y2
        set marker_reach [ord::microns_to_dbu 1.0]
        set middle [expr {($x1 + $x2) / 2}]
        set found 0
        set nearest {}
        set nearest_distance {}
        foreach {- name} $nets {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
          }
          if {$net eq "NULL"} continue
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
            set box [$inst getBBox]
            set dx [expr {max([$box xMin] - $x2, $x1 - [$box xMax], 0)}]
            set dy [expr {max([$box yMin] - $y2, $y1 - [$box yMax], 0)}]
            if {$nearest_distance eq {} || $dx + $dy < $nearest_distance} {
              set nearest $inst
              set nearest_distance [expr {$dx + $dy}]
            }
            if {$dx > $marker_reach || $dy > $marker_reach} continue
            dict set steps $inst [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? -1 : 1}]
            lappend boxes $box
            set found 1
          }
        }
        if {!$found && $nearest ne {}} {
          set box [$nearest getBBox]
          dict set steps $nearest [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? -1 : 1}]
          lappend boxes $box
          utl::info FLW 214 [format "no cell of the marked nets within 1 um of the marker at (%.3f, %.3f); the nearest, %s, is %.3f um away" \
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
        }
        set nets {}
      }
    }
    close $report
    if {![dict size $steps]} {
      utl::error FLW 137 "the ECO's route left markers with no cell of their nets beside them, see $::env(DRC_OUT)"
    }
    set reason "a routing marker"
  } else {
    utl::error FLW 137 "the ECO's route session stopped, see $route_log"
  }
  global_route -start_incremental
  dict for {inst direction} $steps {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $direction * 2 * $site}] $y
    utl::info FLW 139 "[$inst getName] steps two sites away from $reason (attempt [expr {$attempt + 1}])"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $steps $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set again [dict keys $steps]
  foreach box $boxes {
    lappend again {*}[cells_near $box [ord::microns_to_dbu 1.0]]
  }
  foreach inst $again {
    unroute $inst touched
  }
  global_route -end_incremental
}
tee -variable after {report_worst_slack -min}
tee -variable after_setup {report_worst_slack -max}
utl::info FLW 133 "$mode: [llength $moves] registers and leaf drivers moved, [expr {[llength $added] - $skewed}] hold buffers and $skewed clock delay buffers added, [dict size $touched] nets routed again; before: [string trim $before], [string trim $before_setup]; after, on the old extraction: [string trim $after], [string trim $after_setup]"
# the route session wrote the stage's database
if {!$routed} {
  write_db $::env(DESIGN_OUT)
}
