set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]

# detailed route of an ECO's nets, on the guides saved with the database
detailed_route -output_drc $::env(DRC_OUT) -verbose 1
set markers 0
if {[file exists $::env(DRC_OUT)]} {
  set report [open $::env(DRC_OUT)]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$markers > 0} {
  utl::error FLW 131 "$markers routing markers after the ECO's route, see $::env(DRC_OUT)"
}

set open {}
foreach name [split [string trim [read [open $::env(NETS_IN)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  utl::error FLW 132 "[llength $open] nets of the ECO have no wires: [lrange $open 0 4]"
}
write_db $::env(DESIGN_OUT)
