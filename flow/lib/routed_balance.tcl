# clock arrivals on the global route
# The balance of the tree stage reads placement parasitics, which take every net straight and price
# its wire alike everywhere. On the global route of the same tree the top's registers came 30 to 50 ps
# apart from where that estimate had them, while the routed arrivals at sign-off followed the global
# route within 4.7 ps (one standard deviation over 10,003 registers, third build of release 1.1).
# So the top's tree is routed globally once more at the end of its stage and balanced on that route:
# every branch whose registers all come early of the target takes delay buffers ahead of its
# highest cell that serves no lane, so that one buffer serves a whole branch where it can, and
# the lanes then follow the registers' mean. Branches that come late are left as they are; the
# target sits half a buffer's step below the latest leaf's mean, and at least late_allowance, so
# that no register comes later than the latest leaf does.

# the clock pin of a tree cell
proc tree_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc tree_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# The tree below a net: fills the dicts children (cell -> cells below it), pins (leaf cell ->
# register clock pins) and blocks (cell -> 1 when a lane, macro or other clock pin hangs below it).
proc routed_walk {net parent depth} {
  upvar #0 routed_children children routed_pins pins routed_blocks blocks routed_parent parents
  if {$depth > 64} {
    utl::error FLW 162 "clock net [$net getName] is more than 64 cells deep"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^(BUF|ICG)} $master] && $iterm eq [tree_input $inst]} {
      set output [[tree_output $inst] getNet]
      if {$output eq "NULL"} continue
      dict lappend children $parent $name
      dict set parents $name $parent
      routed_walk $output $name [expr {$depth + 1}]
    } elseif {[regexp {^(SDFH|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend pins $parent "$name/CLK"
    } else {
      # a lane, a macro or any other load: the cells above it keep their delay
      set up $parent
      while {$up ne {} && ![dict exists $blocks $up]} {
        dict set blocks $up 1
        set up [expr {[dict exists $parents $up] ? [dict get $parents $up] : {}}]
      }
    }
  }
}

# the latest leaf mean below a cell
proc routed_latest {name} {
  upvar #0 routed_children children routed_mean mean
  set latest [expr {[dict exists $mean $name] ? [dict get $mean $name] : -1e9}]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      set latest [expr {max($latest, [routed_latest $child])}]
    }
  }
  return $latest
}

proc routed_leaves {name} {
  upvar #0 routed_children children routed_mean mean
  set found [expr {[dict exists $mean $name] ? [list $name] : {}}]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend found {*}[routed_leaves $child]
    }
  }
  return $found
}

# A delay buffer ahead of a clock pin, made in the database: insert_buffer stopped in the detailed
# placer's legality check (dpl::Opendp::pointOffMacro) while the global route was open.
proc routed_buffer {block iterm cell prefix} {
  global routed_count
  if {![info exists routed_count]} {
    set routed_count 0
  }
  incr routed_count
  lassign [iterm_center $iterm] x y
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master ${prefix}_$routed_count]
  $buffer setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set fed [odb::dbNet_create $block ${prefix}_net_$routed_count]
  $fed setSigType CLOCK
  $iterm disconnect
  $iterm connect $fed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fed
  return $buffer
}

proc routed_delay {block name count cell} {
  set inst [$block findInst $name]
  for {set index 0} {$index < $count} {incr index} {
    routed_buffer $block [tree_input $inst] $cell routedelay
  }
}

# Places delay buffers top-down: a cell whose whole branch can come later by a buffer's step without
# passing the target takes as many as fit, and a leaf takes the nearest whole count.
proc routed_place {block name shift target step cell} {
  upvar #0 routed_children children routed_blocks blocks routed_mean mean
  set added 0
  if {$name ne {} && ![dict exists $blocks $name]} {
    set room [expr {$target - [routed_latest $name] - $shift}]
    set leaf [expr {![dict exists $children $name]}]
    set count [expr {$leaf ? int(floor($room / $step + 0.5)) : int(floor($room / $step + 0.1))}]
    set count [expr {min(max($count, 0), 4)}]
    if {$count > 0} {
      routed_delay $block $name $count $cell
      set shift [expr {$shift + $count * $step}]
      incr added $count
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      incr added [routed_place $block $child $shift $target $step $cell]
    }
  }
  return $added
}

proc routed_measure {root_net} {
  global routed_children routed_pins routed_blocks routed_parent routed_mean
  set routed_children {}
  set routed_pins {}
  set routed_blocks {}
  set routed_parent {}
  set routed_mean {}
  routed_walk $root_net {} 0
  set sum 0.0
  set count 0
  dict for {leaf pins} $routed_pins {
    if {$leaf eq {}} continue
    set latency [mean_latency $pins]
    if {$latency eq {}} continue
    dict set routed_mean $leaf $latency
    set sum [expr {$sum + $latency * [llength $pins]}]
    incr count [llength $pins]
  }
  set values [lsort -real [dict values $routed_mean]]
  return [list [expr {$count ? $sum / $count : 0.0}] [lindex $values 0] [lindex $values end] $count]
}

proc balance_on_global_route {block clock_port max_layer adjustment late_allowance delay_cell lane_cell {step_probes 9}} {
  set root_net [[$block findBTerm $clock_port] getNet]
  set_global_routing_layer_adjustment M2-$max_layer $adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  lassign [routed_measure $root_net] mean_before low high registers
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sfc_lane"} {
      lappend lane_pins [$inst getName]/clk
    }
  }
  set lanes_before [lmap pin $lane_pins { clock_latency $pin }]
  utl::info FLW 163 [format "global route: %d registers, leaf means %.1f to %.1f ps, mean %.1f ps" \
    $registers $low $high $mean_before]
  # the step of one delay buffer: the median over up to step_probes of the earliest free leaves, each
  # given a buffer of its own, so that no one leaf sets it (on the clean run of 3034274 nine leaves
  # gave 29.9 to 31.2 ps). The target then lies half a step, and at least late_allowance, below the
  # latest leaf, so that a leaf's nearest whole count of buffers leaves it within one step of the
  # latest leaf.
  set probes {}
  foreach {leaf value} [lsort -real -stride 2 -index 1 $::routed_mean] {
    if {[llength $probes] >= $step_probes || $high - $value < 3.0 * $late_allowance} break
    if {[dict exists $::routed_blocks $leaf]} continue
    lappend probes $leaf
  }
  if {![llength $probes]} {
    utl::error FLW 167 [format "no free leaf lies %.1f ps early of the latest to measure a delay buffer's step" \
      [expr {3.0 * $late_allowance}]]
  }
  set probe_pins [lmap leaf $probes {string cat $leaf / [[[tree_input [$block findInst $leaf]] getMTerm] getName]}]
  global_route -start_incremental -allow_congestion
  set before [lmap pin_name $probe_pins {clock_latency $pin_name}]
  foreach leaf $probes {
    routed_delay $block $leaf 1 $delay_cell
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set steps [lsort -real [lmap pin_name $probe_pins value $before {expr {[clock_latency $pin_name] - $value}}]]
  set step [lindex $steps [expr {[llength $steps] / 2}]]
  set target [expr {$high - max($late_allowance, $step / 2.0)}]
  utl::info FLW 164 [format "a delay buffer adds %.1f ps on the global route (median of %d leaves, %.1f to %.1f ps); target %.1f ps" \
    $step [llength $steps] [lindex $steps 0] [lindex $steps end] $target]

  # two rounds: the branches, then the leaves again on their new routes
  set added [llength $probes]
  for {set round 0} {$round < 2} {incr round} {
    routed_measure $root_net
    global_route -start_incremental -allow_congestion
    incr added [routed_place $block {} 0.0 $target $step $delay_cell]
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lassign [routed_measure $root_net] mean low high registers
    utl::info FLW 165 [format "round %d: %d delay buffers in all; leaf means %.1f to %.1f ps, mean %.1f ps" \
      $round $added $low $high $mean]
  }

  # the lanes move with the registers' mean, a buffer at a time while the rest is over half a step
  set moved [expr {$mean - $mean_before}]
  foreach pin_name $lane_pins before $lanes_before {
    set goal [expr {$before + $moved}]
    set lane_step {}
    for {set count 0} {$count < 4} {incr count} {
      set now [clock_latency $pin_name]
      if {$lane_step eq {} ? $goal - $now < $step / 2.0 : $goal - $now < $lane_step / 2.0} break
      global_route -start_incremental -allow_congestion
      routed_buffer $block [[$block findInst [lindex [split $pin_name /] 0]] findITerm clk] $lane_cell routedlane
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      set lane_step [expr {[clock_latency $pin_name] - $now}]
    }
    utl::info FLW 166 [format "%s from %.1f to %.1f ps behind %d delay buffers (goal %.1f)" $pin_name $before \
      [clock_latency $pin_name] $count $goal]
  }
  return $moved
}
