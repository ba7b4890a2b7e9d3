set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# global routing
# Every layer keeps a quarter of its tracks for the detailed router, as the platform sets, unless the
# level's route settings give its own share.
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
if {[info exists long_net_limit]} {
  source [file dirname [info script]]/split_nets.tcl
}

# inputs kept free of hold buffers
# A level may name input ports whose paths have little setup slack (protected_inputs). Hold buffers
# that an earlier stage put between such a port and its first other cell are taken out, and the
# port's net and the net behind its input buffer are kept from buffering in this stage, so that hold
# is mended on the short branches behind them and not on the path that every branch shares.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc protect_inputs {ports} {
  set removed {}
  set kept {}
  foreach name $ports {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 114 "protected input $name has no net"
    }
    while {1} {
      set loads [input_loads $net]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
      set next [[$inst findITerm Y] getNet]
      set moved [input_loads $next]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $next
    }
    lappend kept $net
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend kept [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  # The timer's parasitics follow edits made in the database alone only once estimated again, and
  # estimate_parasitics -global_routing stops on them otherwise (EST-0104).
  if {[llength $removed]} {
    estimate_parasitics -placement
  }
  utl::info FLW 115 "protected inputs [join $ports {, }]: [llength $removed] hold buffers taken out ([join $removed {, }]), [llength $kept] nets kept"
  return $kept
}
set protected_nets [expr {[info exists protected_inputs] ? [protect_inputs $protected_inputs] : {}}]

set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Legalizing the repair and rerouting its nets cost the lane 35 ps, so a second round follows on
# the new routes.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair2.rpt
estimate_parasitics -global_routing

foreach net $protected_nets {
  $net setDoNotTouch 0
}

set reports $build/5_1_grt.rpt
file delete $reports
foreach command {
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay min -group_path_count 10 -format end}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_design_area
} {
  tee -file $reports -append $command
}
write_db $::env(DESIGN_OUT)
write_global_route_segments $::env(SEGMENTS_OUT)
