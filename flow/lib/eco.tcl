set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner [string tolower $corners] {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
tee -variable before {report_worst_slack -max}
tee -variable before_hold {report_worst_slack -min}

# Each net's pins and their cells' places, to find the nets that the repair touches.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
# Only new and resized cells move: every other cell is locked while the placement is legalized.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rerouting the touched nets
set touched 0
dict for {name entry} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 80 "$touched nets rerouted"
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
utl::info FLW 81 "before the repair: [string trim $before], [string trim $before_hold]"

# The detailed route runs in a session of its own, since extraction leaves this one unfit for it.
write_db $build/5_3_eco_grt.odb
