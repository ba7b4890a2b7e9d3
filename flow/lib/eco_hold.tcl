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
set moves [split [string trim [read [open $::env(MOVES_IN)]]] "\n"]
tee -variable before {report_worst_slack -min}
if {[llength $moves] == 0} {
  utl::info FLW 130 "the wire ECO moved no register or leaf driver; [string trim $before]"
  write_db $::env(DESIGN_OUT)
  exit
}

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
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
set touched {}
foreach inst $added {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $added] > 0} {
  detailed_route -output_drc $build/5_4_hold_drc.rpt -verbose 1
  set markers 0
  if {[file exists $build/5_4_hold_drc.rpt]} {
    set report [open $build/5_4_hold_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  if {$markers > 0} {
    utl::error FLW 131 "$markers routing markers after the hold repair, see $build/5_4_hold_drc.rpt"
  }
  set open {}
  foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    utl::error FLW 132 "[llength $open] nets of the new hold buffers have no wires: [lrange $open 0 4]"
  }
}
tee -variable after {report_worst_slack -min}
utl::info FLW 133 "[llength $moves] registers and leaf drivers moved, [llength $added] hold buffers added, [dict size $touched] nets routed again; before: [string trim $before]; after, on the old extraction: [string trim $after]"
write_db $::env(DESIGN_OUT)
