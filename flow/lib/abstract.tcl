set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(CORNER)
set_thread_count 4
read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set name [$block getName]

# one corner a session
# With several corners loaded, every view got the slow corner's clock-to-output.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
# Memories have the platform's view, and a hardened block its own view of the same corner.
foreach master [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] {
  if {[file exists $nldm/$master.lib]} {
    read_liberty $nldm/$master.lib
  } else {
    read_liberty $::env(BLOCK_LIB_DIR)/${master}_[string tolower $corner].lib
  }
}

# constraints without the ports' driving cell
# write_timing_model counts the driving cell into every arc, so the top would see it twice.
# With a built tree the clock is propagated, and a routed lane is timed on its extracted parasitics.
set ::clock_tree_built [info exists ::env(SPEF)]
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# scan_en is left free, so that the view has its arcs and the level above times it in shift
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name $::env(LIB_OUT)

# abstract
# A lane before routing has no signal wires yet, so every layer it routes is blocked over its whole
# area first.
if {[info exists ::env(LEF_OUT)] && ![info exists ::env(SPEF)]} {
  set top_layer [$block getMaxRoutingLayer]
  if {$top_layer < 1} {
    error "the lane database sets no top routing layer"
  }
  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
} elseif {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
