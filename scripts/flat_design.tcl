set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(CORNER)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sfc_top"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# a report's text
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

set lane_netlist [setting LANE_NETLIST build/sfc_lane/6_final.v]
set lane_spef [setting LANE_SPEF build/sfc_lane/6_final.spef]
set top_netlist [setting TOP_NETLIST build/sfc_top/6_final.v]
set top_spef [setting TOP_SPEF build/sfc_top/6_final.spef]
set lane_view [setting LANE_VIEW ""]
set inputs [list $lane_netlist $lane_spef]
if {$lane_view ne ""} {
  set inputs [list $lane_view]
}
if {$level eq "sfc_top"} {
  lappend inputs $top_netlist $top_spef
} elseif {$level ne "sfc_lane"} {
  stop "LEVEL is $level, not sfc_lane or sfc_top"
} elseif {$lane_view ne ""} {
  stop "LANE_VIEW is for the top only"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
if {$corner ni {SS TT FF}} {
  stop "CORNER is $corner, not SS, TT or FF"
}

# libraries of one corner
# The cells are read first, so that the session keeps their ps and fF. The macros have a typical view only.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $nldm/$macro.lib
}
if {$lane_view ne ""} {
  read_liberty $lane_view
}

# netlists
# The lane's netlist stands in for every lane instance, so that the top is timed flat. With LANE_VIEW
# the lanes stay cells of their Liberty view, as in the top's own sign-off.
if {$lane_view eq ""} {
  read_verilog $lane_netlist
}
if {$level eq "sfc_top"} {
  read_verilog $top_netlist
}
if {![link_design $level]} {
  stop "$level does not link"
}
if {$level eq "sfc_top"} {
  foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "sfc_lane"} {
      stop "the top has no lane instance $lane"
    }
    if {$lane_view eq "" && ![llength [get_cells -quiet $lane/*]]} {
      stop "the lane instance $lane has no netlist in it"
    }
    if {$lane_view ne "" && ![llength [get_lib_cells -quiet */[get_property $cell ref_name]]]} {
      stop "the lane instance $lane is not a cell of $lane_view"
    }
  }
}

# Every leaf cell needs a Liberty view, except taps, fill and decap.
set masters {}
foreach inst [sta::network_leaf_instances] {
  dict set masters [[$inst cell] name] 1
}
set unknown {}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unknown $master
  }
}
if {[llength $unknown]} {
  stop "cells without a Liberty view: $unknown"
}

# parasitics
if {$level eq "sfc_top"} {
  read_spef $top_spef
  if {$lane_view eq ""} {
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }
} else {
  read_spef $lane_spef
}

# A driver without parasitics counts only where its net has a load, so that the tree's dummy loads and
# unused outputs pass.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "report_parasitic_annotation names $name, which is not in the design"
  }
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] loaded drivers have no parasitics, for example [lrange $missing 0 4]"
}
puts "parasitics: every loaded driver annotated ([llength [split [string trim $annotation] \n]] report lines read)"

# constraints of one mode, after the tree
proc read_constraints {mode} {
  global level
  set ::clock_tree_built 1
  read_sdc [setting SDC constraints/${level}_$mode.sdc]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}
