source [file dirname [info script]]/flat_design.tcl
set mode $::env(MODE)
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}
set name ${level}_${mode}_[string tolower $corner]
set cut {}
set out [setting OUT build/sta/flat]
file mkdir $out

# clock gates in shift
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because its unconditional rise arc is
# turned off once a conditional arc is true, and every register behind it goes untimed. In shift the SE
# pins are therefore cut from scan_en before the constraints are read, and the gates pass the clock as
# they do with SE high.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      disconnect_pin $net $pin
      dict set cut [get_full_name $pin] 1
    }
  }
  puts "shift: SE cut from scan_en at [dict size $cut] clock gates"
}

# full false paths, as the constraints set them
set false_from {}
set false_to {}
proc record_false_path {command operation} {
  global false_from false_to
  set arguments [lrange $command 1 end]
  if {[llength [lsearch -all -inline -regexp $arguments {^-(setup|hold|rise|fall|through|rise_from|fall_from|rise_to|fall_to)$}]]} {
    return
  }
  foreach {key value} $arguments {
    if {$key ni {-from -to}} continue
    foreach object $value {
      if {[catch {get_full_name $object} object_name]} {
        set object_name $object
      }
      dict set [expr {$key eq "-from" ? "false_from" : "false_to"}] $object_name 1
    }
  }
}
trace add execution set_false_path enter record_false_path
read_constraints $mode
trace remove execution set_false_path enter record_false_path

# constraint checks
set checks [capture { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }]
set section {}
set unconstrained {}
set unclocked {}
foreach line [split $checks "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    if {![string match "*unconstrained endpoint*" $section] && ![string match "*unclocked*" $section]} {
      puts "check_setup: [string trim $line]"
    }
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  if {[string match "*unconstrained endpoint*" $section]} {
    lappend unconstrained $pin_name
  } elseif {[string match "*unclocked*" $section]} {
    lappend unclocked $pin_name
  }
}

# An endpoint that a full false path ends at, or that only buffers join to the start of one, is
# unconstrained by the constraints' own choice.
proc source_through_buffers {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      return $name
    }
    set from {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set from [$edge from_pin]
        break
      }
    }
    $edges finish
    if {$from eq ""} {
      return $name
    }
    set driver [get_full_name $from]
    if {[llength [get_ports -quiet $driver]]} {
      return $driver
    }
    set cell [get_cells -quiet [file dirname $driver]]
    if {![llength $cell] || ![regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      return $driver
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return [get_full_name $pin]
}

set excused 0
set open {}
foreach pin_name $unconstrained {
  if {[dict exists $cut $pin_name]} continue
  if {[dict exists $false_to $pin_name]} {
    incr excused
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] && [dict exists $false_from [source_through_buffers $pin]]} {
    incr excused
    continue
  }
  lappend open $pin_name
}

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set report $out/$name.rpt
file delete $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
set file [open $report a]
puts $file "\nunconstrained endpoints left open by the constraints: [llength $open]"
foreach pin_name [lrange $open 0 199] {
  puts $file "  $pin_name"
}
puts $file "unclocked register pins: [llength $unclocked]"
foreach pin_name [lrange $unclocked 0 199] {
  puts $file "  $pin_name"
}
close $file

set summary [format "%-8s %-6s %-3s setup %9.2f ps (%d failing, TNS %.1f ps)  hold %9.2f ps (%d failing)  unconstrained %d (%d under false paths, %d cut SE pins)" \
  $level $mode $corner $setup $setup_failing $tns $hold $hold_failing [llength $open] $excused [dict size $cut]]
set file [open $out/$name.txt w]
puts $file $summary
close $file
puts $summary

set failures {}
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  lappend failures "no path is timed"
}
if {$setup < 0} {
  lappend failures "setup slack is [format %.2f $setup] ps"
}
if {$hold < 0} {
  lappend failures "hold slack is [format %.2f $hold] ps"
}
if {[llength $open]} {
  lappend failures "[llength $open] unconstrained endpoints, for example [lrange $open 0 2]"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins see no clock, for example [lrange $unclocked 0 2]"
}
if {[llength $failures]} {
  stop "$name: [join $failures {; }] (paths in $report)"
}
puts "PASS $name"
