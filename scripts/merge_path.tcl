# the lane's one-cycle merge decision at one corner: the worst setup paths into the run store macros'
# address and enable, with slack and logic depth, on the routed lane
set ::env(LEVEL) sfc_lane
source [file dirname [info script]]/flat_design.tcl
read_constraints func
set out [setting OUT build/sta/merge]
file mkdir $out
set name sfc_lane_merge_[string tolower $corner]

set endpoints [get_pins -quiet {u_ram*.u_macro/addr_in* u_ram*.u_macro/ce_in}]
if {[llength $endpoints] != 36} {
  stop "found [llength $endpoints] address and enable pins of the run store macros, not 36"
}

# logic depth: cell stages between the launching register's output and the endpoint
# The path's pins run from the endpoint back to the clock source, so they are reversed and the clock
# tree up to the last clock pin, the launching register's, is dropped.
proc stages {path} {
  set pins [lreverse [$path pins]]
  set launch -1
  set index 0
  foreach pin $pins {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set launch [expr {$index + 1}]
    }
    incr index
  }
  if {$launch < 0} {
    stop "a path into [get_full_name [lindex $pins end]] has no launching clock pin"
  }
  set cells {}
  foreach pin [lrange $pins [expr {$launch + 1}] end] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  return [list [llength $cells] $cells [get_full_name [lindex $pins $launch]]]
}

set handle [open $out/$name.txt w]
puts $handle "sfc_lane at $corner, func, from $lane_netlist with $lane_spef: worst setup paths into the run store macros (ps)"
puts $handle [format "%-8s %-10s %8s %8s %6s  %-44s %s" endpoint pins slack arrival depth startpoint endpoint_pin]
set worst {}
foreach {label pattern} {address addr_in* enable ce_in} {
  set pins [get_pins u_ram*.u_macro/$pattern]
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count 5 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop "no timed path into the macros' $label"
  }
  foreach end $ends {
    set path [$end path]
    lassign [stages $path] depth cells start
    puts $handle [format "%-8s %-10s %8.1f %8.1f %6d  %-44s %s" $label [llength $pins] \
      [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] $depth $start [get_full_name [$end pin]]]
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] $depth $start [get_full_name [$end pin]] $cells]
    }
  }
}
lassign $worst slack depth start endpoint cells
puts $handle "worst: [format %.1f [expr {$slack * 1e12}]] ps from $start to $endpoint through $depth stages: $cells"
close $handle

set report [capture { report_checks -path_delay max -to [get_pins $endpoint] -fields {fanout cap slew} -digits 1 }]
set handle [open $out/$name.rpt w]
puts $handle $report
close $handle
puts [exec cat $out/$name.txt]
set verdict "sfc_lane merge decision at $corner: worst slack [format %.1f [expr {$slack * 1e12}]] ps over $depth stages"
if {$slack < 0} {
  stop $verdict
}
puts "PASS $verdict"
