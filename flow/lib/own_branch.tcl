# a register group on a clock branch of its own
# The tree builder clusters registers by position alone, so a group of registers that time against
# each other in one cycle, but lie on both sides of a split of the tree, shares only the root with
# itself: the registers' arrivals spread, and the derates count on the whole tree below the root.
# Here such a group's free registers (those on no clock gate) leave their leaves for a branch of
# their own: one root buffer at the group's middle, and a leaf buffer for each cluster of at most size
# registers and span um. The root hangs on the net that feeds the tree builder's leaf buffer nearest
# to it, a level above the leaves, so that the branch has as many cells as a free leaf. The balance
# on the global route then delays the branch at its root, where one buffer serves the whole group.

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

proc own_branch {block clock_port pattern prefix root_cell leaf_cell size span} {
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
  utl::info FLW 172 [format "%d registers of %s on a branch of their own: %d leaves, root on %s %.1f um away; %d old leaf buffers removed" \
    [llength $loads] $pattern $index [$feeder getName] $feeder_distance $removed]
  return [list $root_net $index]
}
