source [file dirname [info script]]/flat_design.tcl
set mode $::env(MODE)
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}
set name ${level}_${mode}_[string tolower $corner]
set session [expr {$lane_view eq "" ? "flat" : "views"}]
set stem [expr {$session eq "flat" ? $name : "${name}_views"}]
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

# port reference
# The flat session takes the registers that the top's own timing, with the lanes as views, chose for the
# port delays. Measured here, the mean clock arrival would take in the lanes' registers as well.
set reference [setting REFERENCE $out/${name}_reference.pins]
if {$level eq "sfc_top" && $session eq "flat"} {
  if {![file isfile $reference]} {
    stop "$reference is missing, so the port delays have no reference register"
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set file [open $reference]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set ::port_reference_pins {}
  foreach line $lines {
    if {[llength $line] != 2} {
      stop "$reference: line '$line' is not a clock and a pin"
    }
    lassign $line clock pin_name
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      stop "$reference names $pin_name for $clock, which the flat design lacks"
    }
    if {![dict exists $clock_pins $pin_name]} {
      stop "$reference names $pin_name for $clock, which is no register clock pin"
    }
    dict set ::port_reference_pins $clock $pin_name
  }
  foreach clock {clk tck} {
    if {![dict exists $::port_reference_pins $clock]} {
      stop "$reference names no register for $clock"
    }
  }
  puts "port reference from $reference: $::port_reference_pins"
}

trace add execution set_false_path enter record_false_path
read_constraints $mode
trace remove execution set_false_path enter record_false_path

# registers that at_mean_arrival chose
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin_name
  dict lappend chosen $clock $pin_name
}
if {$level eq "sfc_top" && $session eq "views"} {
  set lines {}
  foreach clock {clk tck} {
    if {![dict exists $chosen $clock] || [llength [dict get $chosen $clock]] != 1} {
      stop "the constraints chose [expr {[dict exists $chosen $clock] ? [llength [dict get $chosen $clock]] : 0}] reference registers for $clock, not one"
    }
    lappend lines [list $clock [lindex [dict get $chosen $clock] 0]]
  }
  set file [open $reference w]
  puts $file [join $lines "\n"]
  close $file
  puts "port reference written to $reference: [join $lines {, }]"
}

# constraint checks
set checks [capture { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }]
set section {}
set unconstrained {}
set unclocked {}
set spare_clocks {}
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
    # spare flops have their clock tied low until a metal change uses them
    if {[regexp {(^|/)spare_[0-9]+_[a-z0-9]+_[0-9]+/CLK$} $pin_name]} {
      lappend spare_clocks $pin_name
    } else {
      lappend unclocked $pin_name
    }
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

# lane boundary
# A lane port's slack is that of the worst path through it. With the views that is the Liberty pin, and
# flat it is the leaf pins on the port's net inside the lane (the loads of an input, the driver of an output).
# The paths are searched, because the pins' slack_min property of this OpenSTA disagrees with
# report_checks -through at the lanes' clock-to-output pins.
proc through_slack {pins check} {
  set worst ""
  if {![llength $pins]} {
    return $worst
  }
  foreach path_end [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set boundary {}
if {$level eq "sfc_top"} {
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set port [file tail [get_full_name $pin]]
      set direction [get_property $pin direction]
      if {$session eq "views"} {
        set leaves $pin
      } else {
        set net [get_nets -quiet $lane/$port]
        set leaves {}
        if {[llength $net]} {
          set leaves [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
        }
      }
      lappend boundary [list $lane $port $direction [through_slack $leaves max] [through_slack $leaves min] [llength $leaves]]
    }
  }
  set file [open $out/${stem}_lanes.tsv w]
  foreach row $boundary {
    puts $file [join $row \t]
  }
  close $file
}

# lane views against the lanes' netlists
# The difference is flat minus views, so a positive figure is slack that the view gives away.
proc difference {views flat} {
  if {$views eq "" || $flat eq ""} {
    return ""
  }
  expr {$flat - $views}
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f $value
}

set views_table [setting LANE_TABLE $out/${name}_views_lanes.tsv]
set compared {}
if {$level eq "sfc_top" && $session eq "flat"} {
  if {![file isfile $views_table]} {
    stop "$views_table is missing, so the lane boundary has nothing to compare with"
  }
  set views {}
  set file [open $views_table]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line \t] lane port direction setup hold
    dict set views $lane/$port [list $direction $setup $hold]
  }
  close $file
  foreach row $boundary {
    lassign $row lane port direction setup hold
    if {![dict exists $views $lane/$port]} {
      stop "$views_table has no row for $lane/$port"
    }
    lassign [dict get $views $lane/$port] views_direction views_setup views_hold
    lappend compared [list $lane $port $direction $views_setup $setup [difference $views_setup $setup] \
      $views_hold $hold [difference $views_hold $hold]]
  }
  set file [open $out/${name}_lanes.rpt w]
  puts $file [format "%-8s %-14s %-6s %10s %10s %9s %10s %10s %9s" lane port dir "setup view" "flat" "diff" "hold view" "flat" "diff"]
  foreach row $compared {
    lassign $row lane port direction views_setup setup setup_difference views_hold hold hold_difference
    puts $file [format "%-8s %-14s %-6s %10s %10s %9s %10s %10s %9s" $lane $port $direction \
      [figure $views_setup] [figure $setup] [figure $setup_difference] [figure $views_hold] [figure $hold] [figure $hold_difference]]
  }
  close $file
}

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set report $out/$stem.rpt
file delete $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

# failing endpoints
# Each endpoint's kind of start and end (a port, or a cell pin in the top or in a lane, with bus bits and
# instance names folded) groups the endpoints by cause.
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port [regsub -all {\[[0-9]+\]} $name {[*]}]"
  }
  set cell [get_cells -quiet [file dirname $name]]
  set place [expr {[regexp {^u_lane[0-9]+/} $name] ? "lane" : "top"}]
  return "$place [get_property $cell ref_name]/[file tail $name]"
}

set failing {}
foreach check {max min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    dict set worst $endpoint [list $slack [get_full_name $start] "[pin_kind $start] -> [pin_kind $end]"]
  }
  dict for {endpoint row} $worst {
    lassign $row slack start kind
    lappend failing [list [expr {$check eq "max" ? "setup" : "hold"}] $slack $endpoint $start $kind]
  }
}
set failing [lsort -real -index 1 $failing]
set causes {}
foreach row $failing {
  lassign $row check slack endpoint start kind
  set key [list $check $kind]
  if {![dict exists $causes $key]} {
    dict set causes $key [list 0 $slack $endpoint $start]
  }
  dict set causes $key [lreplace [dict get $causes $key] 0 0 [expr {[lindex [dict get $causes $key] 0] + 1}]]
}

set file [open $report a]
puts $file "\nfailing endpoints: [llength $failing]"
foreach row $failing {
  lassign $row check slack endpoint start kind
  puts $file [format "  %-5s %9.2f ps  %s  from %s" $check $slack $endpoint $start]
}
puts $file "failing endpoints by start and end: [dict size $causes]"
dict for {key group} $causes {
  lassign $key check kind
  lassign $group count slack endpoint start
  puts $file [format "  %-5s %4d endpoints, worst %9.2f ps  %s (worst %s from %s)" $check $count $slack $kind $endpoint $start]
}
puts $file "\nunconstrained endpoints left open by the constraints: [llength $open]"
foreach pin_name [lrange $open 0 199] {
  puts $file "  $pin_name"
}
puts $file "unclocked register pins: [llength $unclocked] (spare flops with tied clocks, left out: [llength $spare_clocks])"
foreach pin_name [lrange $unclocked 0 199] {
  puts $file "  $pin_name"
}
close $file

set summary [format "%-8s %-5s %-6s %-3s setup %9.2f ps (%d failing, TNS %.1f ps)  hold %9.2f ps (%d failing)  unconstrained %d (%d under false paths, %d cut SE pins)" \
  $level $session $mode $corner $setup $setup_failing $tns $hold $hold_failing [llength $open] $excused [dict size $cut]]
set lines [list $summary]
dict for {key group} $causes {
  lassign $key check kind
  lassign $group count slack endpoint start
  lappend lines [format "  %-5s %4d failing, worst %9.2f ps, %s" $check $count $slack $kind]
}
foreach {column check} {5 setup 8 hold} {
  set rows [lsearch -all -inline -regexp -index $column $compared {.}]
  if {![llength $rows]} continue
  set largest [lindex [lsort -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index $column $rows] 0]
  lappend lines [format "  lane boundary %-5s largest difference %8.2f ps at %s/%s (%s), view %s ps, flat %s ps" $check \
    [lindex $largest $column] [lindex $largest 0] [lindex $largest 1] [lindex $largest 2] \
    [figure [lindex $largest [expr {$column - 2}]]] [figure [lindex $largest [expr {$column - 1}]]]]
}
set file [open $out/$stem.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

set failures {}
if {$level eq "sfc_top" && $session eq "flat" && [dict size $chosen]} {
  lappend failures "the constraints chose their own port reference ([dict keys $chosen]) instead of the one in $reference"
}
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  lappend failures "no path is timed"
}
# scan_en to scan_out in shift runs from port to port, and the two 2.5 ns port budgets and the 150 ps
# setup uncertainty leave it -150 ps in the 5 ns period before any cell. While sign-off's pending list
# holds that miss at this corner, its endpoints are reported here as open, by count and worst slack,
# and every other endpoint must still meet setup.
# PENDING names another list, for the bad case that lists nothing.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "[file normalize [file dirname [info script]]/..]/signoff/pending"}]
set pending_row "$level:slack:output_setup/$mode/$corner"
set listed 0
if {[file exists $pending_file]} {
  foreach line [split [read [open $pending_file]] "\n"] {
    if {[lindex [regexp -all -inline {\S+} $line] 0] eq $pending_row} {
      set listed 1
    }
  }
}
set open_misses {}
set setup_misses {}
foreach row $failing {
  lassign $row check slack endpoint start kind
  if {$check ne "setup"} continue
  if {$listed && $mode eq "shift" && $start eq "scan_en" && [string match {scan_out\[*\]} $endpoint]} {
    lappend open_misses $slack
  } else {
    lappend setup_misses $slack
  }
}
if {[llength $open_misses]} {
  puts [format "OPEN %s: %d endpoints from port scan_en to port scan_out miss setup, worst %.2f ps, as listed under %s in signoff/pending" \
    $stem [llength $open_misses] [tcl::mathfunc::min {*}$open_misses] $pending_row]
}
if {[llength $setup_misses]} {
  lappend failures "setup slack is [format %.2f [tcl::mathfunc::min {*}$setup_misses]] ps"
} elseif {$setup < 0 && ![llength $open_misses]} {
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
  stop "$stem: [join $failures {; }] (paths in $report)"
}
puts "PASS $stem"
