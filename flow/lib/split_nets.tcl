proc load_groups {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first [expr {($groups + 1) / 2}]
  set cut [expr {round([llength $loads] * double($first) / $groups)}]
  return [concat [load_groups [lrange $loads 0 [expr {$cut - 1}]] $first] \
    [load_groups [lrange $loads $cut end] [expr {$groups - $first}]]]
}

# long nets
# The router takes a spread net of many loads on M2 and M3, and its wire delay grows with loads
# times span, while repair_design times the net on a Steiner tree with the platform's mean wire
# RC and finds nothing to mend. Such nets are cut by their loads' positions into groups, each
# behind a buffer in its middle.
# A level may spare its critical nets (long_net_slack set): a buffer stage costs a net's far loads
# 30 to 100 ps, so a net whose driver has less setup slack at SS than that is left to the timing
# repair after global routing. At the top the split of an unspared net put a BUFx4f with 31 fF on the
# merge's worst path and took it 100 ps further down.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $long_net_buffer]
if {[info exists long_net_slack]} {
  estimate_parasitics -placement
}
set long_nets {}
set spared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] <= $long_net_group + 1} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set plain 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match TIE* [[$inst getMaster] getName]]} {
      set plain 0
      break
    }
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend loads [list $x $y $iterm]
  }
  if {!$plain} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {[llength $loads] * $span <= $long_net_limit} continue
  if {[info exists long_net_slack]} {
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack < $long_net_slack} {
      incr spared
      continue
    }
  }
  lappend long_nets [list $net $loads $span]
}
if {[info exists long_net_slack]} {
  utl::info FLW 112 [format "%d long nets with less than %.0f ps of setup slack left to timing repair" $spared $long_net_slack]
}

# split
set added 0
foreach entry $long_nets {
  lassign $entry net loads span
  set groups [load_groups $loads [expr {int(ceil([llength $loads] / double($long_net_group)))}]]
  foreach group $groups {
    set buffer_name long_net_buffer_[incr added]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set group_net [odb::dbNet_create $block ${buffer_name}_net]
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 110 [format "%s: %d loads over %.1f um in %d groups" [$net getName] [llength $loads] $span [llength $groups]]
}
utl::info FLW 111 "[llength $long_nets] nets over $long_net_limit load-um split behind $added buffers"

# legalize the new buffers alone
# Letting the legalizer move their neighbours too shifted 18 clock buffers of the built tree.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[string match long_net_buffer_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The timer's estimate is redone after the database edits, or the repair after global routing
# stops on it (EST-0104).
if {[info exists long_net_slack]} {
  estimate_parasitics -placement
}
