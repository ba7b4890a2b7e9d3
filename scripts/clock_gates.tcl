set design $::env(DESIGN_IN)
source [file dirname [info script]]/../flow/lib/setup.tcl
source $block_dir/place.tcl
source [file dirname [info script]]/../flow/lib/clock_branches.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

if {[info exists ::env(SEGMENTS_IN)]} {
  read_global_route_segments $::env(SEGMENTS_IN)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/clock_gates.txt"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

set owner_of [clock_branches $block]

proc statistics {values} {
  if {![llength $values]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean]
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# register latencies of each owner
set register_latency {}
set all_registers {}
set block_latency {}
dict for {owner sinks} $owner_of {
  foreach sink $sinks {
    lassign $sink kind pin inst
    if {$kind eq "gate"} continue
    set value [clock_latency $pin]
    if {$value eq {}} {
      fail "$pin has no clock arrival"
      continue
    }
    if {$kind eq "register"} {
      dict lappend register_latency $owner $value
      if {![string match "free *" $owner]} {
        lappend all_registers $value
      }
    } else {
      lappend block_latency $value
    }
  }
}
if {![dict exists $register_latency free]} {
  puts "FAIL $top_cell clock gates: no register on the free tree"
  exit 1
}
lassign [statistics [dict get $register_latency free]] free_count free_low free_high free_mean

# gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set rows {}
set worst_enable 1e9
set worst_offset 0.0
foreach name $gates {
  set label [string map {\\ {}} $name]
  set clock_pin [clock_latency $name/CLK]
  set slack [get_property [sta::find_pin $name/ENA] slack_max]
  if {$clock_pin eq {}} {
    fail "$label has no clock at CLK"
    continue
  }
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$label has no enable check at ENA"
    continue
  }
  set worst_enable [expr {min($worst_enable, $slack)}]
  if {$slack < $margin} {
    fail [format "%s enable slack %.1f ps, below %.1f" $label $slack $margin]
  }
  if {![dict exists $register_latency $name]} {
    lappend rows [format "%-44s %8.1f %8.1f %5d %8s %8s %8s %8s %7s" $label $slack $clock_pin 0 - - - - -]
    fail "$label clocks no register"
    continue
  }
  lassign [statistics [dict get $register_latency $name]] count low high mean
  set flops {}
  foreach sink [dict get $owner_of $name] {
    if {[lindex $sink 0] eq "register"} {
      lappend flops [lindex $sink 2]
    }
  }
  lassign [center_of $flops] x y
  lassign [inst_center [$block findInst $name]] gate_x gate_y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  set offset [expr {$mean - $free_mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  lappend rows [format "%-44s %8.1f %8.1f %5d %8.1f %8.1f %8.1f %8.1f %7.1f" $label $slack $clock_pin $count $low $high $mean $offset $distance]
}

lassign [statistics $all_registers] all_count all_low all_high all_mean
set lines {}
lappend lines "$top_cell clock gates at [lindex $corners 0]: enable setup slack, clock pin and branch latency (ps), distance to the branch's middle (um)"
lappend lines [format "%-44s %8s %8s %5s %8s %8s %8s %8s %7s" gate enable clk_pin flops min max mean offset um]
lappend lines {*}[lsort $rows]
lappend lines ""
foreach owner [lsort [dict keys $register_latency]] {
  if {[string match free* $owner]} {
    lassign [statistics [dict get $register_latency $owner]] count low high mean
    lappend lines [format "%-44s %8s %8s %5d %8.1f %8.1f %8.1f %8s %7s" "$owner tree" - - $count $low $high $mean - -]
  }
}
lappend lines [format "%-44s %8s %8s %5d %8.1f %8.1f %8.1f %8s %7s" "clk registers" - - $all_count $all_low $all_high $all_mean - -]
if {[llength $block_latency]} {
  lassign [statistics $block_latency] count low high mean
  lappend lines [format "%-44s %8s %8s %5d %8.1f %8.1f %8.1f %8s %7s" "macros and blocks" - - $count $low $high $mean - -]
}
lappend lines [format "gates %d, worst enable slack %s ps, register spread %.1f ps, widest branch offset %.1f ps" \
  [llength $gates] [expr {[llength $gates] ? [format %.1f $worst_enable] : "-"}] [expr {$all_high - $all_low}] $worst_offset]

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures]} {
  puts "FAIL $top_cell clock gates: [join $failures {; }]"
  exit 1
}
puts "PASS $top_cell clock gates"
