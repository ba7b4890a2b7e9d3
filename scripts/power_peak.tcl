# the windows' logs, before the design is read
proc window_length {log} {
  if {![file isfile $log]} {
    puts "FAIL $log is missing"
    exit 1
  }
  set text [exec cat $log]
  if {[string match "*BENCH FAIL*" $text] ||
      ![regexp {POWER WINDOW (\S+) from (\d+) ps to (\d+) ps, (\d+) cycles} $text -> name start end cycles]} {
    puts "FAIL $log holds no complete power window"
    exit 1
  }
  return [list [expr {$end - $start}] $cycles]
}
foreach window {workload bist} {
  set windows($window) [window_length $::env([string toupper $window]_LOG)]
  if {![file isfile $::env([string toupper $window]_SAIF)]} {
    puts "FAIL $::env([string toupper $window]_SAIF) is missing"
    exit 1
  }
}

source [file dirname [info script]]/flat_design.tcl
if {$level ne "sfc_top"} {
  stop "power is taken at the top, not at $level"
}
read_constraints func
set out [setting OUT build/sta/power]
file mkdir $out
set scope sfc_power_tb/bench/dut
set least_annotated_pct 95.0

# the specification's macro power, taken as the power at one access a cycle and weighted by the share of
# cycles with the chip enable high
set estimate_mw [dict create fakeram_256x64 3.0 fakeram7_256x32 1.8]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 20} {
  stop "the design holds [llength $macros] macros, not 20"
}

proc power_groups {} {
  set groups {}
  foreach line [split [capture { report_power -digits 6 }] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group] || ![string is double -strict [lindex [dict get $groups $group] 3]]} {
      stop "report_power gives no $group power"
    }
  }
  return $groups
}

set results {}
foreach window {workload bist} {
  set saif $::env([string toupper $window]_SAIF)
  lassign $windows($window) length_ps cycles
  set message [capture { read_saif -scope $scope $saif }]
  if {![regexp {Annotated (\d+) pin activities} $message -> read_pins]} {
    stop "read_saif annotates no pin from $saif"
  }

  # annotation
  set origins {}
  foreach line [split [capture { report_activity_annotation }] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      dict incr origins $origin $count
    }
  }
  if {![dict size $origins]} {
    stop "report_activity_annotation gives no count for the $window window"
  }

  # Annotations stay from one read to the next, so each window is judged by the pins that its own file
  # gives, and both files must give the same number.
  set pins [tcl::mathop::+ {*}[dict values $origins]]
  set annotated_pct [expr {100.0 * $read_pins / $pins}]
  if {$annotated_pct < $least_annotated_pct} {
    stop [format "%s: the SAIF gives the activity of %.1f%% of the pins, under %.0f%%" $window $annotated_pct $least_annotated_pct]
  }
  if {[info exists first_read_pins] && $read_pins != $first_read_pins} {
    stop "$window: the SAIF gives $read_pins pins, the first window's $first_read_pins"
  }
  set first_read_pins $read_pins

  set groups [power_groups]
  set total_mw [expr {1e3 * [lindex [dict get $groups Total] 3]}]
  set liberty_macro_mw [expr {1e3 * [lindex [dict get $groups Macro] 3]}]
  set cells_mw [expr {$total_mw - $liberty_macro_mw}]

  set macro_mw 0.0
  set flat_mw 0.0
  set busy 0
  foreach macro $macros {
    set pin [get_pins [get_full_name $macro]/ce_in]
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "saif"} {
      stop "$window: the SAIF gives no activity for [get_full_name $pin]"
    }
    set each [dict get $estimate_mw [get_property $macro ref_name]]
    set macro_mw [expr {$macro_mw + $each * $duty}]
    set flat_mw [expr {$flat_mw + $each}]
    if {$duty > 0.01} {
      incr busy
    }
  }
  dict set results $window [list $cells_mw $macro_mw [expr {$cells_mw + $macro_mw}] \
    [expr {$cells_mw + $flat_mw}] $liberty_macro_mw $annotated_pct $cycles $busy]
  report_power -digits 6 > $out/${window}_power.rpt
}

# The peak is decided with every macro at the specification's estimate (3.0 mW for a 256x64 and 1.8 mW
# for a 256x32). The readings by access and by Liberty are printed beside it, and a disagreement is
# named, since it can move the peak.
set file [open $out/power_peak.txt w]
puts $file "power at TT, func, 1.0 GHz (mW), from $top_netlist, $lane_netlist, $top_spef and $lane_spef"
puts $file [format "%-9s %7s | %-17s %8s | %-17s %8s | %-17s %8s | %9s %7s %8s" window cells \
  "macros, accessed" total "macros, estimate" total "macros, Liberty" total annotated cycles accessed]
set methods {estimate accessed Liberty}
dict for {window values} $results {
  lassign $values cells macros total flat liberty annotated cycles busy
  puts $file [format "%-9s %7.2f | %-17.2f %8.2f | %-17.2f %8.2f | %-17.2f %8.2f | %8.1f%% %7d %8d" $window $cells \
    $macros $total [expr {$flat - $cells}] $flat $liberty [expr {$cells + $liberty}] $annotated $cycles $busy]
  dict set totals $window [list $total $flat [expr {$cells + $liberty}]]
}
set larger {}
foreach index {1 0 2} {
  set workload [lindex [dict get $totals workload] $index]
  set bist [lindex [dict get $totals bist] $index]
  lappend larger [expr {$workload >= $bist ? "workload" : "bist"}]
}
set workload [lindex [dict get $totals workload] 1]
set bist [lindex [dict get $totals bist] 1]
set peak [lindex $larger 0]
puts $file [format "peak: %s, %.2f mW (workload %.2f mW, BIST on all 20 macros %.2f mW, macros at the estimate)" \
  $peak [expr {max($workload, $bist)}] $workload $bist]
foreach method [lrange $methods 1 end] choice [lrange $larger 1 end] {
  if {$choice ne $peak} {
    puts $file "note: with the macros by $method, the $choice is the larger"
  }
}
close $file
puts [exec cat $out/power_peak.txt]

# The IR drop limits of both levels are the specification's 3% at 1.25 times the peak, rescaled to the
# workload's power, so they hold only while the workload is the peak.
if {$peak ne "workload"} {
  stop [format "BIST on all 20 macros is the peak, %.2f mW against the workload's %.2f mW, and the IR drop limits rest on the workload" \
    $bist $workload]
}
puts "PASS power of both windows, peak is the workload"
