# scan stitches by clock arrival
# The segments were stitched in placement order before the tree existed, and a stitch into a flop on
# a later leaf needed hold buffers, which toggle with the data because SI hangs on QN. Each segment is
# ordered again here from the arrivals at FF. Its members and its first and last flops stay, since
# the lane's scan pins stand over them, and every leaf is stitched in one run where possible.
set stitch_corner ff
if {$stitch_corner ni [string tolower $corners]} {
  utl::error FLW 120 "restitching reads the FF corner, which this session lacks"
}

# A stitch must keep the largest hold margin of the later repairs and a guard above it, because the
# arrivals of two flops move apart after global routing and the wire ECO. The guard is a share of
# the tree delay that the two clock paths do not have in common, and at least a floor for a stitch
# to another leaf (both are derived in the stitch arrival record).
set stitch_margin [expr {max(15.0, $hold_margin)}]
set stitch_guard_share 0.2
set stitch_guard_least 5.0
set stitch_reach 20.0
set stitch_limit 20.0
set unsafe_cost 50.0
set shortfall_cost 5.0
set split_distance 8.0
set long_cost 1000.0
# a lockup latch on each stitch that the order leaves unsafe (a level may set 0 before this file)
if {![info exists stitch_lockups]} {
  set stitch_lockups 1
}

# the parasitics that the stitch timing reads
# A level whose tree was balanced on its global route (restitch_on_global_route, set before the tree
# stage) is timed on that route, routed again for the stitches just made, since the placement
# estimate puts its leaves 30 to 50 ps from where the global route and the final layout have them.
# Every other level reads the placement estimate.
proc stitch_parasitics {} {
  if {[info exists ::restitch_on_global_route] && $::restitch_on_global_route} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# chains as the database holds them
# Each chain is followed from its scan_in port through buffers to the next scan input until a port or
# a lane pin. The buffers met on the way are kept, so that those that lose their loads can go.
proc scan_successor {net} {
  set nets [list $net]
  set found {}
  set passed {}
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
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list lane $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend passed $inst
      }
    }
  }
  return [list $found $passed]
}

# the clock port and the tree's drivers from the root down to a clock pin's net
proc tree_drivers {net} {
  set drivers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [lreverse $drivers]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" [lreverse $drivers]]
}

proc trace_chains {block} {
  set chains {}
  set passed {}
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  foreach name $inputs {
    regexp {\[(\d+)\]} $name -> chain
    set net [[$block findBTerm $name] getNet]
    set cells {}
    while {1} {
      lassign [scan_successor $net] found buffers
      lappend passed {*}$buffers
      if {[llength $found] != 1} {
        utl::error FLW 121 "$name after [llength $cells] cells reaches [llength $found] scan inputs"
      }
      lassign [lindex $found 0] kind inst
      if {$kind in {port lane}} break
      set clock [lindex [tree_drivers [[$inst findITerm CLK] getNet]] 0]
      lappend cells [list $inst $kind $clock]
      set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net eq "NULL" || [llength $cells] > 100000} {
        utl::error FLW 121 "$name ends at [$inst getName]"
      }
    }
    dict set chains $chain $cells
  }
  return [list $chains $passed]
}

# segments: runs of flops between ports, lockup latches and lane pins
proc chain_segments {chains} {
  set segments {}
  dict for {chain cells} $chains {
    set run {}
    foreach cell [concat $cells [list {{} end {}}]] {
      if {[lindex $cell 1] eq "flop" && ($run eq {} || [lindex $cell 2] eq [lindex $run end 2])} {
        lappend run $cell
        continue
      }
      if {[llength $run] > 0} {
        lappend segments [lmap entry $run { lindex $entry 0 }]
      }
      set run [expr {[lindex $cell 1] eq "flop" ? [list $cell] : {}}]
    }
  }
  return $segments
}

# early and late arrival of the rising clock edge at a pin, at the FF corner
proc clock_edges {pin} {
  global stitch_corner
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \S+ \(clock prop\)} [$path tag] -> corner] || $corner ne $stitch_corner} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min" && ($early eq {} || $time < $early)} {
        set early $time
      } elseif {$side eq "max" && ($late eq {} || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  if {$early eq {} || $late eq {}} {
    utl::error FLW 122 "no clock arrival at [get_full_name $pin] at $stitch_corner"
  }
  return [list $early $late]
}

proc pin_of {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

# Timing of the segment flops: clock arrivals, the earliest QN, the tree above each clock net and the
# arrivals at its drivers, from which the common path's pessimism is removed as the timer does.
proc read_stitch_timing {segments} {
  global stitch_x stitch_y stitch_early stitch_late stitch_qn stitch_net net_drivers driver_edges
  report_worst_slack -min
  foreach segment $segments {
    foreach flop $segment {
      lassign [inst_center $flop] stitch_x($flop) stitch_y($flop)
      lassign [clock_edges [pin_of $flop CLK]] stitch_early($flop) stitch_late($flop)
      set qn [pin_of $flop QN]
      set stitch_qn($flop) [expr {min([get_property $qn arrival_min_rise], [get_property $qn arrival_min_fall])}]
      set net [[$flop findITerm CLK] getNet]
      set stitch_net($flop) [$net getName]
      if {![info exists net_drivers([$net getName])]} {
        set drivers [lindex [tree_drivers $net] 1]
        set net_drivers([$net getName]) $drivers
        foreach driver $drivers {
          if {![info exists driver_edges($driver)]} {
            set driver_edges($driver) [clock_edges [get_pins $driver]]
          }
        }
      }
    }
  }
}

proc common_driver {net_a net_b} {
  global net_drivers common_cache
  if {![info exists common_cache($net_a,$net_b)]} {
    set common {}
    foreach a $net_drivers($net_a) b $net_drivers($net_b) {
      if {$a ne $b} break
      set common $a
    }
    set common_cache($net_a,$net_b) $common
  }
  return $common_cache($net_a,$net_b)
}

# hold slack of a stitch as the timer would give it, less the calibrated offset, and the guard that
# the stitch needs above the margin
proc stitch_check {launch capture} {
  global stitch_qn stitch_early stitch_late stitch_net stitch_offset offset_of driver_edges
  global stitch_guard_share stitch_guard_least
  set common [common_driver $stitch_net($launch) $stitch_net($capture)]
  lassign [expr {$common eq {} ? {0.0 0.0} : $driver_edges($common)}] common_early common_late
  set offset [expr {[info exists offset_of($capture)] ? $offset_of($capture) : $stitch_offset}]
  set slack [expr {$stitch_qn($launch) - $stitch_late($capture) + $common_late - $common_early - $offset}]
  set common_middle [expr {($common_early + $common_late) / 2}]
  set apart [expr {max($stitch_early($launch) + $stitch_late($launch), $stitch_early($capture) + $stitch_late($capture)) / 2 - $common_middle}]
  set guard [expr {$stitch_guard_share * $apart}]
  if {$stitch_net($launch) ne $stitch_net($capture)} {
    set guard [expr {max($guard, $stitch_guard_least)}]
  }
  return [list $slack $guard]
}

proc stitch_safe {launch capture} {
  global stitch_margin
  lassign [stitch_check $launch $capture] slack guard
  return [expr {$slack >= $stitch_margin + $guard}]
}

proc stitch_length {a b} {
  global stitch_x stitch_y
  return [expr {abs($stitch_x($a) - $stitch_x($b)) + abs($stitch_y($a) - $stitch_y($b))}]
}

proc stitch_cost {a b} {
  global unsafe_cost shortfall_cost long_cost stitch_limit stitch_margin
  set length [stitch_length $a $b]
  lassign [stitch_check $a $b] slack guard
  set cost [expr {$length + ($length > $stitch_limit ? $long_cost : 0.0)}]
  if {$slack < $stitch_margin + $guard} {
    set cost [expr {$cost + $unsafe_cost}]
  }
  if {$slack < $stitch_margin} {
    set cost [expr {$cost + $unsafe_cost + $shortfall_cost * ($stitch_margin - $slack)}]
  }
  return $cost
}

# the cheapest stitch from a group to the next, launching from any but the excluded flop
proc best_pair {from to exclude} {
  set best {}
  set best_cost 1e12
  foreach a $from {
    if {$a eq $exclude && [llength $from] > 1} continue
    foreach b $to {
      set cost [stitch_cost $a $b]
      if {$cost < $best_cost} {
        set best [list $a $b]
        set best_cost $cost
      }
    }
  }
  return [list $best $best_cost]
}

# path through a group from its entry to its exit, nearest neighbour first
proc group_path {members entry exit} {
  set rest [lmap flop $members { if {$flop eq $entry || $flop eq $exit} continue; set flop }]
  set path [list $entry]
  while {[llength $rest] > 0} {
    set here [lindex $path end]
    set best 0
    set best_length 1e12
    set index 0
    foreach flop $rest {
      set length [stitch_length $here $flop]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    lappend path [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  if {$exit ne $entry} {
    lappend path $exit
  }

  # 2-opt between the fixed ends
  set count [llength $path]
  for {set round 0} {$round < 50} {incr round} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[stitch_length $a $c] + [stitch_length $b $d] < [stitch_length $a $b] + [stitch_length $c $d] - 0.01} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return $path
}

# A leaf whose flops in the segment lie apart is cut into pieces, each of flops that lie within the
# split distance of another flop of the piece, so that no stitch inside a leaf runs far.
proc near_pieces {members} {
  global split_distance
  set pieces {}
  set rest $members
  while {[llength $rest] > 0} {
    set rest [lassign $rest seed]
    set piece [list $seed]
    set grown 1
    while {$grown} {
      set grown 0
      set kept {}
      foreach flop $rest {
        set near 0
        foreach member $piece {
          if {[stitch_length $flop $member] <= $split_distance} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend piece $flop
          set grown 1
        } else {
          lappend kept $flop
        }
      }
      set rest $kept
    }
    lappend pieces $piece
  }
  return $pieces
}

# Leaves are ordered as groups between the fixed first and last flops: a group order from the old
# stitch order, improved by moving runs of up to three groups while the summed cost falls. The cost
# of a step is the cheapest stitch between the two groups, with a penalty when that stitch is not
# safe for hold or longer than the limit.
proc order_segment {segment} {
  global stitch_net stitch_x stitch_y stitch_reach group_cost
  array unset group_cost
  set first [lindex $segment 0]
  set last [lindex $segment end]
  if {[llength $segment] <= 2} {
    return $segment
  }
  set leaves {}
  set position 0
  foreach flop [lrange $segment 1 end-1] {
    dict lappend leaves $stitch_net($flop) $flop
    set old_position($flop) $position
    incr position
  }
  set groups [dict create start [list $first]]
  set rank {}
  dict for {leaf members} $leaves {
    set part 0
    foreach piece [near_pieces $members] {
      dict set groups $leaf/$part $piece
      dict set rank $leaf/$part [lmap flop $piece { set old_position($flop) }]
      incr part
    }
  }
  dict set groups end [list $last]
  set centers {}
  dict for {name members} $groups {
    set xs [lmap flop $members { set stitch_x($flop) }]
    set ys [lmap flop $members { set stitch_y($flop) }]
    dict set centers $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set names [dict keys $groups]
  foreach i $names {
    foreach j $names {
      if {$i eq $j || $i eq "end" || $j eq "start"} continue
      set distance [manhattan [dict get $centers $i] [dict get $centers $j]]
      if {$distance <= $stitch_reach} {
        set group_cost($i,$j) [lindex [best_pair [dict get $groups $i] [dict get $groups $j] {}] 1]
      } else {
        set group_cost($i,$j) [expr {$distance + 1e4}]
      }
    }
  }

  # groups by the mean of their old positions
  set middle [lmap {name positions} $rank { list $name [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] }]
  set order [concat start [lmap entry [lsort -real -index 1 $middle] { lindex $entry 0 }] end]
  set order [improve_order $order]

  # stitches
  set path {}
  set entry $first
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set members [dict get $groups [lindex $order $index]]
    set next [dict get $groups [lindex $order [expr {$index + 1}]]]
    lassign [best_pair $members $next $entry] pair
    lassign $pair exit next_entry
    lappend path {*}[group_path $members $entry $exit]
    set entry $next_entry
  }
  lappend path $last
  return $path
}

proc order_cost {order} {
  global group_cost
  set total 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set total [expr {$total + $group_cost($a,$b)}]
  }
  return $total
}

proc improve_order {order} {
  global group_cost
  set count [llength $order]
  for {set pass 0} {$pass < 100} {incr pass} {
    set moved 0
    for {set size 1} {$size <= 3} {incr size} {
      for {set from 1} {$from + $size <= $count - 1} {incr from} {
        set to [expr {$from + $size - 1}]
        set head [lindex $order $from]
        set tail [lindex $order $to]
        set before [lindex $order [expr {$from - 1}]]
        set after [lindex $order [expr {$to + 1}]]
        set gain [expr {$group_cost($before,$head) + $group_cost($tail,$after) - $group_cost($before,$after)}]
        set best {}
        set best_gain 0.01
        for {set gap 0} {$gap < $count - 1} {incr gap} {
          if {$gap >= $from - 1 && $gap <= $to} continue
          set left [lindex $order $gap]
          set right [lindex $order [expr {$gap + 1}]]
          set change [expr {$gain - ($group_cost($left,$head) + $group_cost($tail,$right) - $group_cost($left,$right))}]
          if {$change > $best_gain} {
            set best $gap
            set best_gain $change
          }
        }
        if {$best ne {}} {
          set run [lrange $order $from $to]
          set rest [lreplace $order $from $to]
          set at [expr {$best < $from ? $best + 1 : $best + 1 - $size}]
          set order [linsert $rest $at {*}$run]
          set moved 1
        }
      }
    }
    if {!$moved} break
  }
  return $order
}

proc stitch_summary {segments} {
  global stitch_net
  set crossings 0
  set unsafe 0
  set longest 0.0
  set stitches 0
  foreach segment $segments {
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      incr stitches
      if {$stitch_net($a) ne $stitch_net($b)} {
        incr crossings
      }
      if {![stitch_safe $a $b]} {
        incr unsafe
      }
      set longest [expr {max($longest, [stitch_length $a $b])}]
    }
  }
  return [format "%d stitches, %d to another leaf, %d not safe for hold, longest %.1f um" $stitches $crossings $unsafe $longest]
}

# SI pins below the margin in the timer
proc slack_summary {segments} {
  global stitch_margin
  set below 0
  set worst 1e9
  foreach segment $segments {
    foreach flop [lrange $segment 1 end] {
      set slack [get_property [pin_of $flop SI] slack_min]
      set worst [expr {min($worst, $slack)}]
      if {$slack < $stitch_margin} {
        incr below
      }
    }
  }
  return [format "%d SI pins below the %.0f ps margin, worst %.1f ps" $below $stitch_margin $worst]
}

# The model leaves out the hold time, the uncertainty and the stitch's wire. Their sum is read from
# the timer for each capture flop on its present stitch, and the largest value stands in for a flop
# that has no direct stitch.
proc calibrate {segments} {
  global stitch_offset offset_of
  array unset offset_of
  set stitch_offset 0.0
  set offsets {}
  foreach segment $segments {
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      if {[[$a findITerm QN] getNet] ne [[$b findITerm SI] getNet]} continue
      set offset [expr {[lindex [stitch_check $a $b] 0] - [get_property [pin_of $b SI] slack_min]}]
      lappend offsets $offset
      set calibrated($b) $offset
    }
  }
  if {[llength $offsets] == 0} {
    utl::error FLW 123 "no direct stitch to calibrate the hold model on"
  }
  set offsets [lsort -real $offsets]
  set stitch_offset [lindex $offsets end]
  array set offset_of [array get calibrated]
  return [format "hold model offset %.1f ps at most (median %.1f, least %.1f over %d stitches)" \
    $stitch_offset [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets 0] [llength $offsets]]
}

# Where a level holds its stitches to a length limit (stitch_window set), a segment is ordered in
# windows of the old order that share their end flops. A window whose new order keeps a stitch over
# the length limit, which happens where two channels between macros meet as dead ends, keeps its old
# order. Other levels order each segment whole.
proc order_windows {segment} {
  global stitch_limit stitch_window kept_windows
  set count [llength $segment]
  if {![info exists stitch_window]} {
    return [order_segment $segment]
  }
  if {$count <= 2} {
    return $segment
  }
  set path [list [lindex $segment 0]]
  for {set start 0} {$start < $count - 1} {incr start $stitch_window} {
    set window [lrange $segment $start [expr {min($start + $stitch_window, $count - 1)}]]
    set ordered [shorten [order_segment $window] $stitch_limit 1]
    set longest 0.0
    foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
      set longest [expr {max($longest, [stitch_length $a $b])}]
    }
    if {$longest > $stitch_limit} {
      set ordered $window
      incr kept_windows
    }
    lappend path {*}[lrange $ordered 1 end]
  }
  return $path
}

proc restitch {block segments} {
  set ::kept_windows 0
  set ordered [lmap segment $segments { order_windows $segment }]
  utl::info FLW 131 "$::kept_windows windows kept their old order for the length limit"
  foreach old $segments new $ordered {
    if {[lsort $old] ne [lsort $new] || [lindex $old 0] ne [lindex $new 0] || [lindex $old end] ne [lindex $new end]} {
      utl::error FLW 126 "segment of [[lindex $old 0] getName] lost its members or its ends"
    }
    foreach a [lrange $new 0 end-1] b [lrange $new 1 end] {
      set net [[$a findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_net_[$a getName]]
        [$a findITerm QN] connect $net
      }
      set input [$b findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
    }
  }
  stitch_parasitics
  return $ordered
}

stitch_parasitics
lassign [trace_chains $block] chains old_buffers
set segments [chain_segments $chains]
read_stitch_timing $segments
utl::info FLW 124 [calibrate $segments]
utl::info FLW 125 "placement order: [stitch_summary $segments]; [slack_summary $segments]"

# Two rounds: the second is calibrated on the stitches of the first, whose order it starts from.
set ordered [restitch $block $segments]
read_stitch_timing $ordered
utl::info FLW 124 [calibrate $ordered]
utl::info FLW 125 "first round: [stitch_summary $ordered]; [slack_summary $ordered]"
set ordered [restitch $block $ordered]

# lockup latches on the stitches that the order leaves unsafe for hold
# A stitch whose capture clock may still arrive too late for it, by the model above with its margin
# and guard, gets a latch that is transparent while the launch clock is low, on the launch flop's own
# clock net, between the two flops. The next SI then changes half a cycle after the launch edge, so
# the stitch meets hold by construction and not by buffers, which toggle with the data in functional
# mode because SI hangs on QN. A latch adds no shift cycle.
# The first stage of a synchronizer (the register meta of sfc_sync and sfc_reset_sync) takes no
# latch: sign-off's crossing check requires it to feed the second stage alone, besides the next SI,
# and failed the fourth top build on two such latches. Its stitch is left to the hold repair.
set lockup_cell DLLx1_ASAP7_75t_R
set latched 0
set expected {}
proc synchronizer_first {inst} {
  return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?\$} [$inst getName]]
}
foreach segment $ordered {
  set run [list [lindex $segment 0]]
  foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
    if {$stitch_lockups && ![stitch_safe $a $b] && ![synchronizer_first $a]} {
      set name stitch_lockup_[incr latched]
      set latch [new_cell $block $lockup_cell $name [list $stitch_x($a) $stitch_y($a)]]
      [$latch findITerm CLK] connect [[$a findITerm CLK] getNet]
      [$latch findITerm D] connect [[$a findITerm QN] getNet]
      set net [odb::dbNet_create $block ${name}_net]
      [$latch findITerm Q] connect $net
      [$b findITerm SI] disconnect
      [$b findITerm SI] connect $net
      lappend expected $run
      set run {}
    }
    lappend run $b
  }
  lappend expected $run
}

# buffers of the old stitches that drive nothing now
# They are only cut loose here and deleted by the next session, because deleting a cell after the
# resizer has listed its drivers left it a stale pin, and repair_design crashed on it.
set orphans {}
set buffers [lsort -unique $old_buffers]
while {1} {
  set kept {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [expr {[$output getBTermCount] + [llength [lmap iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $orphans [$iterm getInst]] >= 0} continue
        set iterm
      }]]}]
    }
    if {$loads > 0} {
      lappend kept $buffer
    } else {
      lappend orphans $buffer
    }
  }
  if {[llength $kept] == [llength $buffers]} break
  set buffers $kept
}
set out [open $build/4_1_cts_orphans.txt w]
foreach buffer $orphans {
  set output [[$buffer findITerm Y] getNet]
  puts $out "[$buffer getName] [expr {$output eq "NULL" ? {} : [$output getName]}]"
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
}
close $out
set removed [llength $orphans]

# the database must hold the new order, and the chain list says so
lassign [trace_chains $block] chains
set traced [chain_segments $chains]
foreach segment $expected traced_segment $traced {
  if {$segment ne $traced_segment} {
    utl::error FLW 127 "the stitched segment of [[lindex $segment 0] getName] differs from its order"
  }
}
write_chains $build/scan_chains.txt $chains
stitch_parasitics
utl::info FLW 128 "arrival order: [stitch_summary $ordered]; [slack_summary $expected]; $latched lockup latches; $removed old scan buffers cut loose"
