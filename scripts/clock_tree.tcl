source [file dirname [info script]]/flat_design.tcl
read_constraints func
set out [setting OUT build/sta/clocks]
file mkdir $out
set name ${level}_[string tolower $corner]
set clocks [expr {$level eq "sfc_top" ? {clk tck} : {clk}}]

# {clock seconds}: the rising edge's latency at a pin, midway between its early and late arrival, so that
# the derates cancel
proc rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

proc sink_group {pin_name kind} {
  global level
  if {$level eq "sfc_top" && [regexp {^(u_lane\d)/} $pin_name -> lane]} {
    return "$lane $kind"
  }
  return [expr {$level eq "sfc_top" ? "top $kind" : $kind}]
}

# sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict lappend sinks [sink_group [get_full_name $pin] registers] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $macro]/clk]
  dict lappend sinks [sink_group [get_full_name $pin] macros] $pin
}

set groups [expr {$level eq "sfc_top" ? {{top registers} {top macros}} : {registers macros}}]
if {$level eq "sfc_top"} {
  foreach lane $lanes {
    lappend groups "$lane registers" "$lane macros"
  }
}

set latency {}
dict for {group pins} $sinks {
  foreach pin $pins {
    dict for {clock seconds} [rise_latency $pin] {
      dict lappend latency "$clock,$group" [sta::time_sta_ui $seconds]
    }
  }
}

set rows {}
set failures {}
set counted {}
foreach clock $clocks {
  foreach group $groups {
    if {![dict exists $latency "$clock,$group"]} continue
    set values [dict get $latency "$clock,$group"]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [format "%-5s %-18s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] $low $high $mean [expr {$high - $low}]]
    dict set counted $clock $group [llength $values]
  }
  set own [expr {$level eq "sfc_top" ? "top registers" : "registers"}]
  if {![dict exists $counted $clock $own]} {
    lappend failures "$clock reaches no register of the $level's own logic"
  }
  if {$clock eq "clk" && $level eq "sfc_top"} {
    foreach lane $lanes {
      if {![dict exists $counted $clock "$lane registers"]} {
        lappend failures "clk reaches no register in $lane"
      }
    }
  }
}

# skew as the timer reports it between launch and capture registers, and its latency check
proc clock_sections {text} {
  set sections {}
  set clock {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> clock]} continue
    if {$clock ne ""} {
      dict append sections $clock "$line\n"
    }
  }
  return $sections
}

set skews {}
foreach check {setup hold} {
  set sections [clock_sections [capture { report_clock_skew -$check }]]
  foreach clock $clocks {
    if {[dict exists $sections $clock] &&
        [regexp -line {^\s*(-?[\d.]+)\s+(setup|hold) skew\s*$} [dict get $sections $clock] -> skew kind] &&
        $kind eq $check} {
      lappend skews [format "%-5s %-18s %6s %9s %9s %9s %9.1f" $clock "$check skew" - - - - $skew]
    } else {
      lappend failures "report_clock_skew -$check gives no skew for $clock"
    }
  }
}
set sections [clock_sections [capture { report_clock_latency }]]
foreach clock $clocks {
  if {![dict exists $sections $clock] ||
      ![regexp -line {^\s*[\d.]+\s+[\d.]+\s+latency\s*$} [dict get $sections $clock]]} {
    lappend failures "report_clock_latency gives no latency for $clock"
  }
}

set file [open $out/$name.txt w]
puts $file "$level at $corner, func, propagated clocks: latency of the rising edge at each sink (ps)"
puts $file [format "%-5s %-18s %6s %9s %9s %9s %9s" clock sinks pins min max mean spread]
foreach row [concat $rows $skews] {
  puts $file $row
}
close $file
puts [exec cat $out/$name.txt]

if {[llength $failures]} {
  stop "$name: [join $failures {; }]"
}
puts "PASS $name"
