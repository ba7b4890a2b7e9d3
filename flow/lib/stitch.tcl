# scan chain ordering and stitching on the placed database

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock that reaches a pin is found by walking back through clock gates and buffers to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Sorts instances by one coordinate (0 for x, 1 for y) and cuts the list into count pieces whose
# lengths differ by one at most.
proc split_by {insts axis count} {
  set keyed [lmap inst $insts { list [lindex [inst_center $inst] $axis] [$inst getName] $inst }]
  set sorted [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set pieces {}
  set total [llength $sorted]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    lappend pieces [lrange $sorted $first $last]
  }
  return $pieces
}

# Boustrophedon order in horizontal bands, from the north or the south band, with the first band
# running east when east_first is set.
proc serpentine {insts band from east_first} {
  if {[llength $insts] == 0} {
    return {}
  }
  set ys [lmap inst $insts { lindex [inst_center $inst] 1 }]
  set y_max [tcl::mathfunc::max {*}$ys]
  set y_min [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$from eq "north" ? int(($y_max - $y) / $band) : int(($y - $y_min) / $band)}]
    set eastward [expr {($row % 2 == 0) == $east_first}]
    lappend keyed [list $row [expr {$eastward ? $x : -$x}] [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# The number of bands that serpentine would use, so that a half can be made to end on its east side.
proc band_count {insts band} {
  set ys [lmap inst $insts { lindex [inst_center $inst] 1 }]
  return [expr {int(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $band) + 1}]
}

proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {block master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Connects a chain of scan cells in order: the first SI takes the source net, and each later SI (or
# a latch's D) takes the previous cell's output on a net of its own.
proc stitch {block source cells} {
  set net $source
  foreach cell $cells {
    set inst [lindex $cell 0]
    set master [[$inst getMaster] getName]
    set input [expr {[string match DLL* $master] ? "D" : "SI"}]
    set output [expr {[string match DLL* $master] ? "Q" : "QN"}]
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set out_iterm [$inst findITerm $output]
    set net [$out_iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_[$inst getName]]
      $out_iterm connect $net
    }
  }
  return $net
}

# The constant drivers that synthesis gave a port are removed, and the port takes a net.
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        $iterm disconnect
      }
    }
  }
  return $net
}

# chain report: one line a cell, with its chain, position, kind and clock
proc write_chains {file chains} {
  set out [open $file w]
  puts $out "# chain position cell kind clock x_um y_um"
  dict for {chain cells} $chains {
    set position 0
    foreach cell $cells {
      lassign $cell inst kind clock
      lassign [inst_center $inst] x y
      puts $out [format "%d %d %s %s %s %.3f %.3f" $chain $position [$inst getName] $kind $clock $x $y]
      incr position
    }
  }
  close $out
}

# longest distance between consecutive cells of a chain, Manhattan
proc longest_stitch {cells} {
  set longest 0.0
  set previous {}
  foreach cell $cells {
    set here [inst_center [lindex $cell 0]]
    if {$previous ne {}} {
      set distance [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set longest [expr {max($longest, $distance)}]
    }
    set previous $here
  }
  return $longest
}

# Band order leaves a few long stitches where a band crosses a macro or an empty pocket. Each stitch
# over the limit is removed by reversing a stretch of the chain (a 2-opt move), where the two new
# stitches are both shorter than the one removed and the chain gets no longer.
proc shorten {insts limit {keep_ends 0}} {
  set points [lmap inst $insts { inst_center $inst }]
  set count [llength $insts]
  for {set round 0} {$round < 400} {incr round} {
    set worst -1
    set worst_length $limit
    for {set i 0} {$i < $count - 1} {incr i} {
      set length [manhattan [lindex $points $i] [lindex $points [expr {$i + 1}]]]
      if {$length > $worst_length} {
        set worst $i
        set worst_length $length
      }
    }
    if {$worst < 0} {
      break
    }
    set a [lindex $points $worst]
    set b [lindex $points [expr {$worst + 1}]]
    set best_gain 0.0
    set best {}
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $worst || $j == $worst + 1} continue
      set c [lindex $points $j]
      if {$keep_ends && ($j == 0 || $j == $count - 1)} continue
      if {$j > $worst + 1} {
        # reverse worst+1 .. j, so a meets c and b meets the point after j
        set d [expr {$j + 1 < $count ? [lindex $points [expr {$j + 1}]] : {}}]
        set old [expr {$worst_length + ($d ne {} ? [manhattan $c $d] : 0.0)}]
        set first [manhattan $a $c]
        set second [expr {$d ne {} ? [manhattan $b $d] : 0.0}]
        set range [list [expr {$worst + 1}] $j]
      } else {
        # reverse j .. worst, so the point before j meets a and c meets b
        set d [expr {$j > 0 ? [lindex $points [expr {$j - 1}]] : {}}]
        set old [expr {$worst_length + ($d ne {} ? [manhattan $c $d] : 0.0)}]
        set first [manhattan $c $b]
        set second [expr {$d ne {} ? [manhattan $d $a] : 0.0}]
        set range [list $j $worst]
      }
      set gain [expr {$old - $first - $second}]
      if {$gain > $best_gain && $first < $worst_length && $second < $worst_length} {
        set best_gain $gain
        set best $range
      }
    }
    if {$best ne {}} {
      lassign $best from to
      set insts [lreplace $insts $from $to {*}[lreverse [lrange $insts $from $to]]]
      set points [lreplace $points $from $to {*}[lreverse [lrange $points $from $to]]]
      continue
    }

    # A run beside the long stitch that no reversal mends, such as the end of a band, moves between
    # two other neighbours, either way round.
    set moved [move_run $insts $points $worst $worst_length $keep_ends]
    if {$moved eq {}} {
      break
    }
    lassign $moved insts points
  }
  return $insts
}

proc move_run {insts points worst worst_length keep_ends} {
  set count [llength $points]
  set best_gain 0.0
  set best {}
  for {set size 1} {$size <= 32} {incr size} {
    foreach {from to} [list [expr {$worst - $size + 1}] $worst [expr {$worst + 1}] [expr {$worst + $size}]] {
      if {$from < 0 || $to >= $count || ($keep_ends && ($from == 0 || $to == $count - 1))} continue
      set before [expr {$from > 0 ? [lindex $points [expr {$from - 1}]] : {}}]
      set after [expr {$to + 1 < $count ? [lindex $points [expr {$to + 1}]] : {}}]
      set head [lindex $points $from]
      set tail [lindex $points $to]
      set removed [expr {($before ne {} ? [manhattan $before $head] : 0.0) + ($after ne {} ? [manhattan $tail $after] : 0.0)}]
      set joined [expr {$before ne {} && $after ne {} ? [manhattan $before $after] : 0.0}]
      if {$joined >= $worst_length} continue
      for {set gap 0} {$gap < $count - 1} {incr gap} {
        if {$gap >= $from - 1 && $gap <= $to} continue
        set left [lindex $points $gap]
        set right [lindex $points [expr {$gap + 1}]]
        set open [manhattan $left $right]
        foreach reversed {0 1} {
          set first [expr {$reversed ? [manhattan $left $tail] : [manhattan $left $head]}]
          set second [expr {$reversed ? [manhattan $head $right] : [manhattan $tail $right]}]
          if {$first >= $worst_length || $second >= $worst_length} continue
          set gain [expr {$removed + $open - $joined - $first - $second}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $from $to $gap $reversed]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best from to gap reversed
  set run_insts [lrange $insts $from $to]
  set run_points [lrange $points $from $to]
  if {$reversed} {
    set run_insts [lreverse $run_insts]
    set run_points [lreverse $run_points]
  }
  set at [expr {$gap < $from ? $gap + 1 : $gap + 1 - ($to - $from + 1)}]
  set insts [linsert [lreplace $insts $from $to] $at {*}$run_insts]
  set points [linsert [lreplace $points $from $to] $at {*}$run_points]
  return [list $insts $points]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_port_of_net {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# the net that a clock net is buffered from, through buffers and inverters only
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
