# hold in scan shift
# The stages repair with the mission-mode SDC, which holds scan_en low and leaves the scan inputs
# untimed, so the shift paths get their own hold repair on the tree, in a session with the shift SDC.
set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan buffers that the tree stage's restitching cut loose
if {[info exists ::env(ORPHANS_IN)]} {
  set block [ord::get_db_block]
  set lines [split [string trim [read [open $::env(ORPHANS_IN)]]] "\n"]
  foreach line $lines {
    lassign [split $line " "] name net_name
    odb::dbInst_destroy [$block findInst $name]
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 129 "[llength $lines] loose scan buffers deleted"
}

# The enable is left free: a clock gate whose SE is held at 1 passes no edge in the timer, which
# left the flops behind the gates, first flops of some segments among them, untimed here.
unset_case_analysis [get_ports scan_en]

# After global routing the repair runs again on the routes, because the tree's latencies moved by up
# to 30 ps there and a scan input missed hold at sign-off.
if {[info exists ::env(SEGMENTS_IN)]} {
  read_global_route_segments $::env(SEGMENTS_IN)
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 15 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_shift.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 15 -allow_setup_violations
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_worst_slack -min
report_worst_slack -max
write_db $::env(DESIGN_OUT)
