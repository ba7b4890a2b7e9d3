set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source [file dirname [info script]]/stitch.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SEGMENTS_IN)]} {
  read_global_route_segments $::env(SEGMENTS_IN)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPEF_IN)
}

# registers and leaf drivers that the stage moves, for the hold repair after it
proc write_clock_moves {names} {
  set out [open $::env(MOVES_OUT) w]
  foreach name $names {
    puts $out $name
  }
  close $out
}

# slew misses that flavor swaps can't mend
# A routed net can be far slower than its global route promised: a 65-pin net of the top, routed as
# a chain on M2 and M3, gave 140 ps of wire delay 15 um from its driver. Clock pins are held to 60 ps
# at TT, where sign-off reads them, with 3 ps kept in hand, so this stage runs at TT alone.
if {$corners ne "TT"} {
  utl::error FLW 90 "the wire ECO reads slews at TT alone, not at $corners"
}
set clock_slew_limit 57.0
set loads_per_buffer 16
set split_buffer BUFx4f_ASAP7_75t_L

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc signal_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc average {values} {
  return [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values])}]
}

proc is_clock_buffer {inst} {
  return [regexp {^(clkbuf_|clkload)} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched {}
set moved {}
set clock_moves {}
set added 0

# clock pins over the limit
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    lappend sinks $pin
  }
}

# data nets over the slew limit
tee -quiet -variable violators {report_check_types -max_slew -violators}
set slow_nets {}
foreach line [split $violators "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
  dict set slow_nets [[$iterm getNet] getName] 1
}

# the route stage's own markers
# Each marker of the full detailed route names its sources (nets, obstructions) and a box. Their nets
# are routed again here, and a cell of a marked net that stands beside an obstruction is moved away
# from it first: on the third 1.1 top build, a buffer that abutted the keep-out's west edge left an
# M4 spacing marker against the keep-out's obstruction that rerouting alone did not clear.
set route_markers {}
if {[info exists ::env(ROUTE_DRC)] && [file exists $::env(ROUTE_DRC)]} {
  set report [open $::env(ROUTE_DRC)]
  set text [read $report]
  close $report
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
      utl::error FLW 117 "unparsed marker in $::env(ROUTE_DRC): [string range [string trim $entry] 0 80]"
    }
    set nets [lmap name [regexp -all -inline {net:\S+} $entry] { string range $name 4 end }]
    set obstruction [regexp {obstruction:} $entry]
    lappend route_markers [list $nets $obstruction [lmap v [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $v }] $layer]
  }
}

# report only
# REPORT names a file for what the stage would mend, and the stage stops before any edit.
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  set listed [regexp -all {\(VIOLATED\)} $violators]
  set clock_nets {}
  foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set clock_nets [$net getName] 1
    puts $report [format "clock %s %.1f %s" [get_full_name $pin] [get_property $pin slew_max] [$net getName]]
  }
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    puts $report [format "data %s %d" $name [expr {[llength [$net getITerms]] - 1}]]
  }
  puts $report "[llength $sinks] clock pins on [dict size $clock_nets] nets over $clock_slew_limit ps"
  puts $report "$listed data pins over their limit, [dict size $slow_nets] data nets"
  close $report
  utl::info FLW 112 "[dict size $clock_nets] clock nets and [dict size $slow_nets] data nets for new wires, $listed data pins over the limit"
  exit
}

if {[llength $sinks] == 0 && [dict size $slow_nets] == 0 && [llength $route_markers] == 0} {
  utl::info FLW 95 "no slew miss and no route marker left for new wires"
  write_clock_moves {}
  write_db $::env(DESIGN_OUT)
  exit
}

# The router follows only the changes made after it starts its incremental mode.
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental

foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  set branch 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_clock_buffer [$load getInst]] && [$load getInst] ne [[net_driver $net] getInst]} {
      set branch 1
    }
  }
  if {$branch && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    utl::warn FLW 97 "$name is a clock gate on branch [$net getName] and is left in place"
  } elseif {$branch} {
    # A register that the tree builder hung on a branch net moves to the nearest leaf of its tree: a
    # clock net buffered from the same root that drives registers and no clock buffer. (The TCK tree's
    # nets are named clknet_2_3__leaf_jtag_tck and the like, which a name pattern of the clk tree's
    # leaves missed.)
    set root [buffered_from $net]
    lassign [location $iterm] x y
    set best NULL
    set best_distance 1e12
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} continue
      set driver [net_driver $candidate]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
      set registers 0
      set buffers 0
      foreach load [$candidate getITerms] {
        if {$load eq $driver} continue
        if {[is_clock_buffer [$load getInst]]} {
          incr buffers
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$buffers > 0 || $registers == 0 || [buffered_from $candidate] ne $root} continue
      lassign [location $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 91 "$name hangs on branch [$net getName] and no leaf of its tree is found"
    }
    $iterm disconnect
    $iterm connect $best
    lappend clock_moves [[$iterm getInst] getName]
    dict set touched [$net getName] 1
    dict set touched [$best getName] 1
    utl::info FLW 92 "$name from branch [$net getName] to leaf [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
  } elseif {![dict exists $moved [[[net_driver $net] getInst] getName]]} {
    # A leaf driver at the edge of its sinks moves to their middle.
    set driver [net_driver $net]
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if {$load eq $driver} continue
      lassign [location $load] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set inst [$driver getInst]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] ox oy
    $inst setLocation $cx $cy
    dict set moved [$inst getName] 1
    lappend clock_moves [$inst getName]
    foreach name [signal_nets $inst] {
      dict set touched $name 1
    }
    utl::info FLW 93 "[$inst getName] moved from [expr {$ox / 1000.0}] [expr {$oy / 1000.0}] to the middle of its [llength $xs] sinks for $name"
  }
}

# The loads are cut into groups along the net's longer side, and each group gets a buffer in its middle.
set buffer_master [[ord::get_db] findMaster $split_buffer]
foreach net_name [dict keys $slow_nets] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $driver} {
      lappend loads [concat [location $load] [list $load]]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / double($loads_per_buffer)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    set buffer_name eco_split_[incr added]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    set mx [average [lmap member $members {lindex $member 0}]]
    set my [average [lmap member $members {lindex $member 1}]]
    $buffer setLocation $mx $my
    $buffer setPlacementStatus PLACED
    dict set moved $buffer_name 1
    dict set touched [$new_net getName] 1
  }
  dict set touched $net_name 1
  utl::info FLW 94 "$net_name: [llength $loads] loads in $groups groups behind $split_buffer"
}

# cells of marked nets beside an obstruction step away from it, by keepout_step, and keep keepout_pad
# sites clear on its side
set keepout_step [ord::microns_to_dbu 1.0]
set near [ord::microns_to_dbu 1.0]
set keepout_pad 8
set stepped 0
foreach marker $route_markers {
  lassign $marker nets obstruction box layer
  if {!$obstruction} continue
  lassign $box mx1 my1 mx2 my2
  # the obstruction that the marker touches, on the marker's layer
  set obox {}
  foreach obs [$block getObstructions] {
    set b [$obs getBBox]
    if {[[$b getTechLayer] getName] ne $layer} continue
    if {[$b xMax] < $mx1 - $near || [$b xMin] > $mx2 + $near || [$b yMax] < $my1 - $near || [$b yMin] > $my2 + $near} continue
    set obox [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    break
  }
  if {$obox eq {}} {
    utl::warn FLW 118 "no obstruction of the top on $layer beside the marker at [lmap v $box { expr {$v / 1000.0} }]; its nets are only routed again"
    continue
  }
  lassign $obox ox1 oy1 ox2 oy2
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $moved [$inst getName]]} continue
      set ib [$inst getBBox]
      if {[$ib xMax] < $mx1 - $near || [$ib xMin] > $mx2 + $near || [$ib yMax] < $my1 - $near || [$ib yMin] > $my2 + $near} continue
      lassign [$inst getLocation] x y
      # Padding on the obstruction's side keeps the legalizer from putting the cell back on its old site.
      if {[$ib xMax] <= $ox1 + $near} {
        set x [expr {$x - $keepout_step}]
        set_placement_padding -instances [get_cells [$inst getName]] -right $keepout_pad
      } elseif {[$ib xMin] >= $ox2 - $near} {
        set x [expr {$x + $keepout_step}]
        set_placement_padding -instances [get_cells [$inst getName]] -left $keepout_pad
      } elseif {[$ib yMax] <= $oy1 + $near} {
        set y [expr {$y - $keepout_step}]
      } else {
        set y [expr {$y + $keepout_step}]
      }
      $inst setLocation $x $y
      dict set moved [$inst getName] 1
      incr stepped
      utl::info FLW 119 "[$inst getName] steps away from the obstruction at the marker on $layer for $net_name"
    }
  }
}

# legalize the moved and new cells alone, then route their nets again
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst_name [dict keys $moved] {
  foreach name [signal_nets [$block findInst $inst_name]] {
    dict set touched $name 1
  }
}
# The router reads pin access again beside a moved cell, and a neighbour's pin on a net left routed
# then had no access point (DRT-1231 on u_merge4.store[1154]/SE, a flop beside a moved leaf buffer).
# The nets of every cell within a row of a moved one are routed again with it.
set reach [ord::microns_to_dbu 0.3]
set neighbours 0
foreach inst_name [dict keys $moved] {
  set box [[$block findInst $inst_name] getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} continue
    set obox [$other getBBox]
    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
    foreach name [signal_nets $other] {
      if {![dict exists $touched $name]} {
        dict set touched $name 1
        incr neighbours
      }
    }
  }
}
utl::info FLW 113 "$neighbours nets of the moved cells' neighbours routed again with them"
# The nets named by the route stage's own markers are routed again too.
set marked 0
foreach marker $route_markers {
  foreach name [lindex $marker 0] {
    if {[$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
      dict set touched $name 1
      incr marked
    }
  }
}
utl::info FLW 116 "$marked nets of the route stage's markers routed again, $stepped cells stepped away from obstructions"
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The route runs in a session of its own (flow/lib/eco_route.tcl), which checks the markers and the
# touched nets' wires and writes the stage's database. Routed in this session, the second repaired
# top stopped in the router's first pass on a flop's scan enable pin (DRT-1231 on
# u_merge4.store[974]/SE), as the hold and driver ECOs' routes had stopped before they got sessions
# of their own. On that stop the nets of the pin's own cell are routed again too, and the session
# runs again, up to three times.
proc unroute_cell {inst} {
  foreach name [signal_nets $inst] {
    dict set ::touched $name 1
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set design_out $::env(DESIGN_OUT)
for {set attempt 0} {1} {incr attempt} {
  set unrouted $build/5_4_wires_unrouted.odb
  set nets_file $build/5_4_wires_nets.txt
  set route_log $build/5_4_wires_route.log
  write_db $unrouted
  set out [open $nets_file w]
  puts $out [join [dict keys $touched] "\n"]
  close $out
  set ::env(DESIGN_IN) $unrouted
  set ::env(NETS_IN) $nets_file
  set ::env(DRC_OUT) $build/5_4_wires_drc.rpt
  set ::env(DESIGN_OUT) $design_out
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $route_log \
         [file dirname [info script]]/eco_route.tcl >/dev/null 2>@1} message]} {
    break
  }
  set text [read [open $route_log]]
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 209 "the wire ECO's route session stopped, see $route_log"
  }
  # the database keeps the bus brackets of a name escaped, as the router prints it
  set pin_inst [$block findInst [file dirname $pin_name]]
  if {$pin_inst eq "NULL"} {
    set pin_inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
  }
  if {$pin_inst eq "NULL"} {
    utl::error FLW 210 "the wire ECO's route stopped on $pin_name, whose cell is not found"
  }
  global_route -start_incremental
  unroute_cell $pin_inst
  global_route -end_incremental
  utl::info FLW 211 "the nets of [$pin_inst getName] routed again for $pin_name (attempt [expr {$attempt + 1}])"
}
utl::info FLW 96 "[dict size $touched] nets routed again, $added split buffers, [expr {[dict size $moved] - $added}] cells moved"
write_clock_moves $clock_moves
