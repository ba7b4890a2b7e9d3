# a register group on a clock branch of its own
# The tree builder clusters registers by position alone, so a group of registers that time against
# each other in one cycle, but lie on both sides of a split of the tree, shares only the root with
# itself: the registers' arrivals spread, and the derates count on the whole tree below the root.
# Here such a group's free registers (those on no clock gate) leave their leaves for a branch of
# their own: one root buffer at the group's middle, and a leaf buffer for each cluster of at most size
# registers and span um. The branch is first hung from the nearest leaf feeder, timed on the global
# route, and then moved behind a tap buffer on the tree net that brings it in at or just early of the
# balance's target. The balance on the global route then delays the branch at its root, where one
# buffer serves the whole group.

source [file dirname [info script]]/groups.tcl

# the load nearest to a point
proc nearest_load {loads point} {
  set best {}
  set best_distance 1e9
  foreach load $loads {
    set distance [manhattan [lrange $load 0 1] $point]
    if {$distance < $best_distance} {
      set best $load
      set best_distance $distance
    }
  }
  return $best
}

proc own_branch {block clock_port pattern prefix root_cell leaf_cell size span max_layer adjustment late_allowance margin} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set loads {}
  set old_leaves {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || [buffered_from $net] ne $clock_net} continue
    lassign [iterm_center $iterm] x y
    lappend loads [list $x $y $iterm]
    dict set old_leaves [[[$net getFirstOutput] getInst] getName] 1
  }
  if {[llength $loads] < 2} {
    utl::error FLW 170 "fewer than two free registers match $pattern"
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  # the feeder of the nearest leaf buffer
  set feeder {}
  set feeder_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [buffered_from $net] ne $clock_net} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [manhattan [inst_center [$driver getInst]] $middle]
    if {$distance < $feeder_distance} {
      set feeder $net
      set feeder_distance $distance
    }
  }
  if {$feeder eq {}} {
    utl::error FLW 171 "no leaf buffer feeder for the branch of $pattern"
  }

  # Cells stand on a register of their group, outside every blockage; legalisation moves them later.
  set root_master [[ord::get_db] findMaster $root_cell]
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  set root [odb::dbInst_create $block $root_master ${prefix}_root]
  lassign [nearest_load $loads $middle] x y
  $root setLocation [dbu $x] [dbu $y]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${prefix}_root_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $feeder
  [$root findITerm Y] connect $root_net
  set index 0
  foreach group [position_groups $loads $size $span] {
    set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set leaf [odb::dbInst_create $block $leaf_master ${prefix}_leaf$index]
    lassign [nearest_load $group [list $gx $gy]] x y
    $leaf setLocation [dbu $x] [dbu $y]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_leaf_net$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }

  # buffers left without loads go, with their nets, up the tree while their drivers are left so too
  set removed 0
  foreach name [dict keys $old_leaves] {
    set inst [$block findInst $name]
    while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  utl::info FLW 172 [format "%d registers of %s on a branch of their own: %d leaves; %d old leaf buffers removed" \
    [llength $loads] $pattern $index $removed]

  # The root then moves behind a tap buffer, which stands at a tree net's driver so that the net
  # takes one input pin and not the wire to the root. Each try times the branch on the global route,
  # predicts its mean behind each tree net (the net's arrival, about 15 ps of tap, about 0.1 ps a um
  # of wire to the root, the branch's own delay and the error of the tries before), and takes the
  # latest net whose prediction is early of the target, nearest to the root among those within 2 ps.
  set_global_routing_layer_adjustment M2-$max_layer $adjustment
  set pins [lmap load $loads {set iterm [lindex $load 2]; string cat [[$iterm getInst] getName] /CLK}]
  set own [dict create]
  foreach pin $pins {
    dict set own [lindex [split $pin /] 0] 1
  }
  set root_point [inst_center $root]
  set tap {}
  set error 0.0
  set feeder_now $feeder
  for {set try 0} {$try < 4} {incr try} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set mean [mean_latency $pins]
    set latest [other_latest $block $clock_net $own $prefix]
    set goal [expr {$latest - $late_allowance - $margin}]
    if {$try > 0} {
      set error [expr {$error + $mean - $predicted}]
      utl::info FLW 174 [format "branch of %s behind %s: mean %.1f ps, predicted %.1f, target %.1f (latest other leaf %.1f)" \
        $pattern [$feeder_now getName] $mean $predicted $goal $latest]
      if {$mean <= $goal + 1.0} break
    }
    set branch_delay [expr {$mean - [clock_latency ${prefix}_root/A]}]
    set choices {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_} [[$driver getInst] getName]]} continue
      if {[buffered_from $net] ne $clock_net} continue
      set arrival [clock_latency [[$driver getInst] getName]/Y]
      if {$arrival eq {}} continue
      set distance [manhattan [inst_center [$driver getInst]] $root_point]
      set prediction [expr {$arrival + 15.0 + 0.1 * $distance + $branch_delay + $error}]
      if {$prediction <= $goal} {
        lappend choices [list $prediction $distance $net]
      }
    }
    if {![llength $choices]} {
      utl::error FLW 173 [format "no tree net early enough for the branch of %s (target %.1f ps)" $pattern $goal]
    }
    set best [tcl::mathfunc::max {*}[lmap choice $choices {lindex $choice 0}]]
    set near {}
    foreach choice $choices {
      if {[lindex $choice 0] >= $best - 2.0} {
        lappend near $choice
      }
    }
    lassign [lindex [lsort -real -index 1 $near] 0] predicted distance feeder_now
    if {$tap eq {}} {
      set tap [odb::dbInst_create $block $root_master ${prefix}_tap]
      set tap_net [odb::dbNet_create $block ${prefix}_tap_net]
      $tap_net setSigType CLOCK
      [$tap findITerm Y] connect $tap_net
    }
    lassign [inst_center [[$feeder_now getFirstOutput] getInst]] x y
    $tap setLocation [dbu [expr {$x - [um [$root_master getWidth]] / 2}]] [dbu [expr {$y - [um [$root_master getHeight]] / 2}]]
    $tap setPlacementStatus PLACED
    if {[[$tap findITerm A] getNet] ne "NULL"} {
      [$tap findITerm A] disconnect
    }
    [$tap findITerm A] connect $feeder_now
    if {[[$root findITerm A] getNet] ne $tap_net} {
      [$root findITerm A] disconnect
      [$root findITerm A] connect $tap_net
    }
  }

  return $root_net
}

# the latest mean of the registers on any leaf outside the branch
proc other_latest {block clock_net own prefix} {
  set latest -1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match ${prefix}_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![dict exists $own [[$iterm getInst] getName]]} {
        lappend registers [[$iterm getInst] getName]/CLK
      }
    }
    if {![llength $registers] || [buffered_from $net] ne $clock_net} continue
    set mean [mean_latency $registers]
    if {$mean ne {} && $mean > $latest} {
      set latest $mean
    }
  }
  return $latest
}
