set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-22s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# A check that raises an error fails, with the error as its detail.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

# targets of the specification
set targets [dict create \
  sfc_lane [dict create utilization {54.0 1.0} top_layer M6 chains 4 chain_spread 2.0 stitch 25.0 facing_margin 2.0 \
    spares 0.8 spare_reach 100.0] \
  sfc_top [dict create top_layer M7 chains 16 chain_spread 2.0 keepout {40.0 0.55 0.50} channel 12.0 bridge_layers {M8 M9} \
    aspect {1.55 1.65} facing_margin 2.0 spares 0.8 spare_reach 100.0]]
if {![dict exists $targets $level]} {
  result 0 setup "no targets for level $level"
  finish
}
set target [dict get $targets $level]

# design and settings
# The top's floorplan settings are checked with its database. The lane needs none beyond its database.
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/$level/settings.tcl"}]
if {[catch {
  if {$level eq "sfc_top" || [info exists ::env(SETTINGS)]} {
    source $settings
  }
  read_db $::env(ODB)
} message]} {
  result 0 setup $message
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Signal wires are walked point by point: each segment between two points of a path, and each
# via, counts if it reaches into the box on a layer below the given level.
proc wire_points_inside {wire box lowest} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set previous {}
  set level 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode <= 3} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      set here [list [um $x] [um $y]]
      set from [expr {$previous eq {} ? $here : $previous}]
      set segment [list [expr {min([lindex $from 0], [lindex $here 0])}] [expr {min([lindex $from 1], [lindex $here 1])}] \
        [expr {max([lindex $from 0], [lindex $here 0])}] [expr {max([lindex $from 1], [lindex $here 1])}]]
      if {$level < $lowest && [overlaps $segment $box]} {
        incr count
      }
      set previous $here
    } elseif {$opcode == 6 || $opcode == 7} {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
      if {$via ne "NULL"} {
        set level [[$via getBottomLayer] getRoutingLevel]
      }
    }
  }
  return $count
}
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# block instances by kind
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "sfc_lane"} {
    lappend lanes $inst
  } else {
    lappend macros $inst
  }
}

# bad-input cases edit the settings or the database here
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    result 0 setup "case $::env(CASE): $message"
    finish
  }
}

# side of an instance that holds its signal pins
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum {0 0 0 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [expr {$y - $y0}] [expr {$y1 - $y}] [expr {$x - $x0}] [expr {$x1 - $x}]]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    lset sum $nearest [expr {[lindex $sum $nearest] + 1}]
  }
  set best [lsearch -exact $sum [tcl::mathfunc::max {*}$sum]]
  return [lindex {south north west east} $best]
}

# centre of the standard cells on an instance's signal nets
# Clock, reset and scan enable nets reach the whole design, so nets with more than 64 pins are left out.
proc logic_center {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 64} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
      set x [expr {$x + ($cx0 + $cx1) / 2}]
      set y [expr {$y + ($cy0 + $cy1) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed cell on the signal nets of [$inst getName]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# routing layers
# The flow's set_routing_layers is kept in the database.
check "routing layers" {
  set limit [dict get $target top_layer]
  set limit_number [[$tech findLayer $limit] getRoutingLevel]
  set flow_number [$block getMaxRoutingLayer]
  set flow_layer [expr {$flow_number > 0 ? [[$tech findRoutingLayer $flow_number] getName] : "unset"}]
  result [expr {$flow_number == $limit_number}] "routing layers" "flow's top layer $flow_layer, limit $limit"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit_number} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  # Wires are read from a DEF of the database, since the Tcl interface gives no shapes of a wire.
  set wires 0
  set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].def]
  write_def $def_file
  set def [open $def_file]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit_number} {
          incr wires
        }
      }
    }
  }
  close $def
  file delete $def_file
  result [expr {[llength $high] == 0 && $wires == 0}] "signal layers" \
    "[llength $high] ports and $wires wire shapes above $limit [lrange $high 0 3]"
}

# scan flops
# Spare flops are plain flops with every input on their cluster's tie cell.
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

check "scan flops" {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan
    } elseif {([string match DFF* $name] || [string match SDF* $name]) && ![tied_spare $inst]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
  result [expr {[llength $plain] == 0 && $scan > 0}] "scan flops" \
    "$scan SDFH, [llength $plain] other flops [lrange $plain 0 2]"
}

# scan chains
# Each chain is traced from its scan_in port through buffers to the next scan input, exactly one a
# step, until it leaves through a port or a lane pin. Buffers and inverters on the way are followed, and
# at the top the gate that holds scan_out low in mission mode.
proc scan_targets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list cell $inst QN]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list cell $inst Q]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list lane "[$inst getName]/$pin"]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match scan_out_gate* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

check "scan chains" {
  set lengths {}
  set longest 0.0
  set problems {}
  set ends {}
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  foreach name $inputs {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set length 0
    set flops 0
    set previous {}
    set kinds {}
    while {1} {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        lappend problems "[$bterm getName] after $length cells reaches [llength $targets] scan inputs [lmap t $targets { expr {[lindex $t 0] eq "cell" ? [[lindex $t 1] getName] : [lindex $t 1]} }]"
        break
      }
      lassign [lindex $targets 0] kind cell output
      if {$kind ne "cell"} {
        lappend ends "[$bterm getName]>$cell"
        lappend kinds $kind
        break
      }
      set here [list [um [expr {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2}]] \
                     [um [expr {([[$cell getBBox] yMin] + [[$cell getBBox] yMax]) / 2}]]]
      if {$previous ne {}} {
        set distance [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set longest [expr {max($longest, $distance)}]
      }
      set previous $here
      lappend kinds [[$cell getMaster] getName]
      incr length
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        incr flops
      }
      set net [[$cell findITerm $output] getNet]
      if {$net eq "NULL" || $length > 100000} {
        lappend problems "[$bterm getName] ends at [$cell getName]"
        break
      }
    }
    # A chain's length is its shift cycles: its scan flops, since a lockup latch adds none.
    lappend lengths $flops
    if {$level eq "sfc_top" && [lindex $kinds end] eq "lane" && ![string match DLL* [lindex $kinds end-1]]} {
      lappend problems "[$bterm getName] enters its lane without a lockup latch"
    }
  }
  set limit [dict get $target chains]
  set count [llength $lengths]
  set spread [expr {$count > 0 ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) * 100.0 / [tcl::mathfunc::max {*}$lengths] : 100.0}]
  result [expr {$count == $limit && [llength $problems] == 0}] "scan chains" \
    "$count of $limit chains traced, lengths [lsort -integer -unique $lengths] [lrange $problems 0 2]"
  result [expr {$count > 0 && $spread <= [dict get $target chain_spread]}] "chain lengths" \
    [format "segments within %.2f%% of each other, limit %.1f%%" $spread [dict get $target chain_spread]]
  if {[dict exists $target stitch]} {
    result [expr {$longest <= [dict get $target stitch]}] "scan stitches" \
      [format "longest stitch %.1f um, limit %.1f um" $longest [dict get $target stitch]]
  }
}

# macros face their logic
check "macro orientation" {
  foreach inst $macros {
    set side [pin_side $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [logic_center $inst] x y cells
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set margin [dict get [list west [expr {$middle_x - $x}] east [expr {$x - $middle_x}] \
      south [expr {$middle_y - $y}] north [expr {$y - $middle_y}]] $side]
    set least [dict get $target facing_margin]
    result [expr {$margin >= $least}] "macro orientation" \
      [format "%s %s, pins %s, logic centre %.1f %.1f of %d cells, %.1f um to the pin side of the middle (at least %.1f)" \
      [$inst getName] [$inst getOrient] $side $x $y $cells $margin $least]
  }
}

# lane utilization
if {[dict exists $target utilization]} {
  check "utilization" {
    lassign [dict get $target utilization] goal tolerance
    set core [box_um [$block getCoreArea]]
    set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
    # placed cells, scan flops, tree, repair buffers and spares included, and macros; taps and fill left out
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set percent [expr {100.0 * $area / $core_area}]

    # The target holds for the routed lane. Before routing the tree and hold repair are still to come,
    # so a placement is only held below the target's upper end.
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      result [expr {abs($percent - $goal) <= $tolerance}] "utilization" \
        [format "%.1f%% of the core (%.0f of %.0f um2, taps and fill left out), target %.0f%% +-%.0f points" \
        $percent $area $core_area $goal $tolerance]
    } else {
      result [expr {$percent <= $goal + $tolerance}] "utilization" \
        [format "%.1f%% of the core before routing (%.0f of %.0f um2, taps and fill left out), at most %.0f%%; the routed lane is held to %.0f%% +-%.0f points" \
        $percent $area $core_area [expr {$goal + $tolerance}] $goal $tolerance]
    }
  }
}

# ports
check "pin sides" {
  if {$level eq "sfc_lane"} {
    # lane: north edge, input link and other inputs west, output link and other outputs east, clock in the middle
    # The scan pins stand above the ends of their segments, so they are held to the north edge only.
    set middle [expr {($die_x0 + $die_x1) / 2}]
    set width [expr {$die_x1 - $die_x0}]
    set wrong {}
    set sides {west 0 middle 0 east 0 scan 0}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set box [box_um [$bterm getBBox]]
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$name eq "clk"} {
        set part middle
        set ok [expr {abs($x - $middle) <= 0.05 * $width}]
      } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
        set part scan
        set ok 1
      } elseif {[string match in_* $name] || ([$bterm getIoType] eq "INPUT" && ![string match out_* $name])} {
        set part west
        set ok [expr {$x < $middle}]
      } else {
        set part east
        set ok [expr {$x > $middle}]
      }
      set ok [expr {$ok && abs($y1 - $die_y1) < 0.001}]
      if {!$ok} {
        lappend wrong "$name ($part)"
      }
      dict incr sides $part
    }
    result [expr {[llength $wrong] == 0}] "pin sides" \
      "west [dict get $sides west], middle [dict get $sides middle], east [dict get $sides east], scan [dict get $sides scan], wrong [lrange $wrong 0 4]"
  } else {
    # top: streams across the band on the west and east edges, test ports in the south channel's mouth
    set south_lanes [lsort -real -index 1 [lmap lane $lanes {
      lassign [box_um [$lane getBBox]] x0 y0 x1 y1
      if {$y0 > $die_y0 + 0.001} continue
      list $lane $x0 $x1 $y1
    }]]
    set north_lanes [lmap lane $lanes {
      lassign [box_um [$lane getBBox]] x0 y0 x1 y1
      if {$y0 <= $die_y0 + 0.001} continue
      set y0
    }]
    if {[llength $south_lanes] != 2 || [llength $north_lanes] != 2} {
      error "expected two lanes in each row"
    }
    set band_y0 [lindex $south_lanes 0 3]
    set band_y1 [tcl::mathfunc::min {*}$north_lanes]
    set channel_x0 [lindex $south_lanes 0 2]
    set channel_x1 [lindex $south_lanes 1 1]
    foreach {side patterns} $port_sides {
      set wrong {}
      set count 0
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        incr count
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set ok [dict get [list \
          west [expr {abs($x0 - $die_x0) < 0.001 && $y0 >= $band_y0 && $y1 <= $band_y1}] \
          east [expr {abs($x1 - $die_x1) < 0.001 && $y0 >= $band_y0 && $y1 <= $band_y1}] \
          south [expr {abs($y0 - $die_y0) < 0.001 && $x0 >= $channel_x0 && $x1 <= $channel_x1}]] $side]
        if {!$ok} {
          lappend wrong $name
        }
      }
      result [expr {$count > 0 && [llength $wrong] == 0}] "pin sides" \
        "$side $patterns: $count ports, [llength $wrong] misplaced [lrange $wrong 0 3]"
    }
  }
}

# spare cells
# About 1% of the placed cells in tied clusters, spread so that every placed cell has a cluster within
# 100 um, a wire that a metal-only fix can still take without a repeater at this clock.
check "spare cells" {
  set spares 0
  set untied {}
  set cells {}
  set clusters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set center [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {![string match spare_* [$inst getName]]} {
      lappend cells $center
      continue
    }
    if {[string match TIELO* [$master getName]]} {
      lappend clusters $center
      continue
    }
    incr spares
    if {![tied_spare $inst]} {
      lappend untied [$inst getName]
    }
  }
  set farthest 0.0
  foreach cell $cells {
    lassign $cell x y
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  set total [expr {[llength $cells] + $spares}]
  set share [expr {$total ? 100.0 * $spares / $total : 0.0}]
  set least [dict get $target spares]
  set reach [dict get $target spare_reach]
  result [expr {$share >= $least && [llength $untied] == 0 && [llength $clusters] > 0 && $farthest <= $reach}] "spare cells" \
    [format "%d spare cells in %d clusters, %.2f%% of %d (at least %.1f%%), %d with an untied input %s, every cell within %.1f um of a cluster (at most %.0f)" \
    $spares [llength $clusters] $share $total $least [llength $untied] [lrange $untied 0 2] $farthest $reach]
}

# lane pins and the top's M5 straps
# Every lane pin on M5 must lie outside the columns of the top's straps, which straps.tcl gives in the
# lane's own frame. At the top the straps themselves are read back and must stand at those columns.
source $root/flow/lib/straps.tcl
check "pins clear of straps" {
  set offending {}
  set pins 0
  set origins [expr {$level eq "sfc_top" ? [lmap lane $lanes { list $lane [um [[$lane getBBox] xMin]] }] : [list [list {} 0.0]]}]
  foreach origin $origins {
    lassign $origin lane lane_x0
    set terms [expr {$lane eq {} ? [$block getBTerms] : [$lane getITerms]}]
    foreach term $terms {
      if {[$term getSigType] in {POWER GROUND}} continue
      set on_m5 0
      if {$lane eq {}} {
        foreach pin [$term getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} { set on_m5 1 }
          }
        }
      } else {
        foreach mpin [[$term getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} { set on_m5 1 }
          }
        }
      }
      if {!$on_m5} continue
      incr pins
      lassign [box_um [$term getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2 - $lane_x0}]
      if {abs($lane_x0 - $strap_step * round($lane_x0 / $strap_step)) > 0.001 || ![clear_of_straps $x]} {
        lappend offending [format "%s %.3f" [expr {$lane eq {} ? [$term getName] : "[$lane getName]/[[$term getMTerm] getName]"}] $x]
      }
    }
  }
  result [expr {$pins > 0 && [llength $offending] == 0}] "pins clear of straps" \
    [format "%d M5 pins, %d in a strap column (%.3f to %.3f um of each %.1f um step) %s" \
    $pins [llength $offending] $strap_window_start $strap_window_end $strap_step [lrange $offending 0 3]]

  if {$level eq "sfc_top"} {
    set straps 0
    set misplaced {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != [dbu $strap_width]} continue
          incr straps
          set phase [expr {fmod([um [$box xMin]], $strap_step)}]
          set expected [expr {[$net getSigType] eq "POWER" ? $strap_vdd_x : $strap_vss_x}]
          if {abs($phase - $expected) > 0.001} {
            lappend misplaced [format "%s %.3f" [$net getName] [um [$box xMin]]]
          }
        }
      }
    }
    result [expr {$straps > 0 && [llength $misplaced] == 0}] "strap columns" \
      "$straps M5 strap pieces, [llength $misplaced] off their columns [lrange $misplaced 0 3]"
  }
}

# lanes: rows, orientation and channels
if {$level eq "sfc_top"} {
  check "aspect ratio" {
    lassign [dict get $target aspect] low high
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
    result [expr {$ratio >= $low && $ratio <= $high}] "aspect ratio" \
      [format "%.2f x %.2f um, %.3f:1, target %.2f to %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio $low $high]
  }

  check "lane orientation" {
    set middle [expr {($die_y0 + $die_y1) / 2}]
    foreach lane $lanes {
      lassign [box_um [$lane getBBox]] x0 y0 x1 y1
      set row [expr {$y0 + $y1 < 2 * $middle ? "south" : "north"}]
      set orient [$lane getOrient]
      set side [pin_side $lane]
      set ok [expr {($row eq "south" && $orient eq "R0" && $side eq "north") ||
                    ($row eq "north" && $orient eq "MX" && $side eq "south")}]
      result $ok "lane orientation" "[$lane getName] in the $row row, $orient, pins $side"
    }
  }

  check "channels" {
    set limit [dict get $target channel]
    foreach row {south north} {
      set members [lsort -real -index 1 [lmap lane $lanes {
        lassign [box_um [$lane getBBox]] x0 y0 x1 y1
        set this [expr {$y0 + $y1 < $die_y0 + $die_y1 ? "south" : "north"}]
        if {$this ne $row} continue
        list [$lane getName] $x0 $x1 $y0 $y1
      }]]
      if {[llength $members] != 2} {
        error "expected two lanes in the $row row"
      }
      lassign $members west east
      set gap [expr {[lindex $east 1] - [lindex $west 2]}]
      set aligned [expr {abs([lindex $east 3] - [lindex $west 3]) < 0.001}]
      result [expr {$gap > 0 && $gap <= $limit && $aligned}] "channels" \
        [format "%s row: %s to %s %.3f um, limit %.1f" $row [lindex $west 0] [lindex $east 0] $gap $limit]
    }
  }

  check "keep-out" {
    lassign [dict get $target keepout] size fraction_x fraction_y
    set want_x0 [expr {$fraction_x * ($die_x1 - $die_x0) - $size / 2}]
    set want_y0 [expr {$fraction_y * ($die_y1 - $die_y0) - $size / 2}]
    set want [list $want_x0 $want_y0 [expr {$want_x0 + $size}] [expr {$want_y0 + $size}]]
    set same [expr {$keepout_size == $size && [lindex $keepout_center 0] == $fraction_x &&
                    [lindex $keepout_center 1] == $fraction_y}]
    result $same "keep-out settings" "size $keepout_size, centre $keepout_center; specified $size at $fraction_x $fraction_y"

    proc covers {box want} {
      lassign $box x0 y0 x1 y1
      lassign $want w0 v0 w1 v1
      return [expr {abs($x0 - $w0) < 0.002 && abs($y0 - $v0) < 0.002 && abs($x1 - $w1) < 0.002 && abs($y1 - $v1) < 0.002}]
    }
    set placement 0
    foreach blockage [$block getBlockages] {
      if {[covers [box_um [$blockage getBBox]] $want] && ![$blockage isSoft]} {
        set placement 1
      }
    }
    result $placement "keep-out blockage" [format "placement blockage at %.3f %.3f %.3f %.3f" {*}$want]

    set bridge [dict get $target bridge_layers]
    set bridge_levels [lmap layer $bridge { [$tech findLayer $layer] getRoutingLevel }]
    set lowest_bridge [tcl::mathfunc::min {*}$bridge_levels]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[covers [box_um $box] $want]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_bridge} continue
      if {[$layer getName] ni $blocked} {
        lappend missing [$layer getName]
      }
    }
    result [expr {[llength $missing] == 0}] "keep-out routing" "blocked [lsort $blocked], missing [lsort $missing]"

    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $want]} {
        lappend cells [$inst getName]
      }
    }
    result [expr {[llength $cells] == 0}] "keep-out cells" "[llength $cells] instances inside [lrange $cells 0 3]"

    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [box_um [$row getBBox]] $want]} {
        incr rows
      }
    }
    result [expr {$rows == 0}] "keep-out rows" "$rows rows cross it"

    set below 0
    set over {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![overlaps [box_um $box] $want]} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set layer_level [[$via getBottomLayer] getRoutingLevel]
          } else {
            set layer_level [[$box getTechLayer] getRoutingLevel]
            if {$layer_level in $bridge_levels} {
              dict set over [[$box getTechLayer] getName] [$net getName] 1
            }
          }
          if {$layer_level < $lowest_bridge} {
            incr below
          }
        }
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      incr below [wire_points_inside $wire $want $lowest_bridge]
    }
    result [expr {$below == 0}] "keep-out wiring" "$below shapes below [lindex $bridge 0] inside it"
    set bridged 1
    foreach layer $bridge {
      if {![dict exists $over $layer VDD] || ![dict exists $over $layer VSS]} {
        set bridged 0
      }
    }
    result $bridged "keep-out bridge" "supply straps across it: [dict keys $over]"
  }
}

finish
