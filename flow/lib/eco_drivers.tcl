set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# drivers one size up where a load stays over the slew limit
# KIND=clock: a leaf that a run store macro's clock pin joins after the tree carries 25 fF of pin on
# top of its registers. On the first repaired lane, clknet_leaf_45_clk_regs (36 fF) left
# stitch_lockup_417/CLK at 61.0 ps at TT behind a BUFx8 that the clock sink ECO had already made SLVT,
# against sign-off's 60 ps; a BUFx10 gave 56.0 ps. Clock pins are read at TT, where sign-off holds
# them to 60 ps, with 3 ps in hand.
# KIND=data: on the first repaired top, an INVx1 at the keep-out's east edge drove a net 50 um west
# and left two of its loads at 0.3248 ns at SS after the hold ECOs, against Liberty's 0.32 ns, which
# sign-off reads at every corner. Data pins are read at SS, with 20 ps in hand.
# Each driver of a pin over its limit steps up the sizes of its cell and flavor until every load of
# its net is under it. The wider cells are legalized with every other cell locked, and the nets of
# the resized drivers are routed again in a session of their own, as in the hold ECO. STEP names the
# session's files.
set kind $::env(KIND)
set step $::env(STEP)
switch $kind {
  clock {
    if {$corners ne "TT"} {
      utl::error FLW 190 "the clock driver ECO reads slews at TT alone, not at $corners"
    }
    set slew_limit 57.0
  }
  data {
    if {$corners ne "SS"} {
      utl::error FLW 206 "the data driver ECO reads slews at SS alone, not at $corners"
    }
    set slew_limit 300.0
  }
  default {
    utl::error FLW 207 "unknown driver ECO kind $kind"
  }
}

proc is_clock_tree_cell {inst} {
  return [regexp {^(clkbuf_|clkload)} [$inst getName]]
}

# the register and latch clock pins over the limit, the pins that sign-off's clock slew limit reads
proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [is_clock_tree_cell [$iterm getInst]]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend over $iterm
    }
  }
  return $over
}

# the data pins over the limit, from the timer's own list under a limit set for this session alone
proc data_pins_over {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable violators {report_check_types -max_slew -violators}
  set over {}
  foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} continue
    lappend over $iterm
  }
  return $over
}

proc pins_over {limit} {
  return [expr {$::kind eq "clock" ? [clock_pins_over $limit] : [data_pins_over $limit]}]
}

# the worst slew on a net among the pins that its kind's limit reads
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$::kind eq "clock" && ($mterm ne "CLK" || [is_clock_tree_cell [$iterm getInst]])} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/$mterm]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# the larger sizes of a cell in its own flavor, smallest first, among the cells that the flow may use
# Registers, latches and clock gates keep their size, as do the cells of the flow's don't-use list.
set fixed_sizes {SDF* DFF* ICG* DHL* DLL* *xp* *x1p*}

proc larger_sizes {master_name} {
  foreach pattern $::fixed_sizes {
    if {[string match $pattern $master_name]} {
      return {}
    }
  }
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base size fast flavor]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $base]x(\[0-9\]+)(f?)_ASAP7_75t_${flavor}\$" $name -> other other_fast]} continue
      if {$other < $size || ($other == $size && $other_fast eq $fast) || [string match *xp* $name] || [string match *x1p* $name]} continue
      if {$other == $size && $fast eq "f"} continue
      lappend found [list [expr {$other * 2 + ($other_fast eq "f")}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The global router follows only the changes made after its incremental mode starts.
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental

set resized {}
foreach iterm [pins_over $slew_limit] {
  set net [$iterm getNet]
  set driver_term [$net getFirstOutput]
  if {$driver_term eq "NULL"} {
    utl::warn FLW 208 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is over the limit on [$net getName], which no cell drives"
    continue
  }
  set driver [$driver_term getInst]
  set name [$driver getName]
  if {[dict exists $resized $name]} continue
  set before [[$driver getMaster] getName]
  set sizes [larger_sizes $before]
  if {[$driver isDoNotTouch] || [llength $sizes] == 0} {
    utl::warn FLW 191 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is over the limit behind $name ($before), which has no larger size to take"
    continue
  }
  set slew_before [net_slew $net]
  foreach size $sizes {
    replace_cell $name $size
    if {[net_slew $net] <= $slew_limit} break
  }
  dict set resized $name 1
  utl::info FLW 192 [format "%s from %s to %s, worst %s pin %.1f to %.1f ps at %s" $name $before \
    [[$driver getMaster] getName] $kind $slew_before [net_slew $net] $corners]
}
set left [pins_over $slew_limit]
foreach iterm $left {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::warn FLW 193 [format "%s/%s stays at %.1f ps at %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [get_property $pin slew_max] $corners]
}
utl::info FLW 194 "[dict size $resized] $kind drivers resized; [llength $left] $kind pins left over $slew_limit ps at $corners"
if {[dict size $resized] == 0} {
  global_route -end_incremental
  write_db $::env(DESIGN_OUT)
  exit
}

# legalize the resized drivers alone
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of the resized drivers alone
# With the nets of every cell within 0.3 um routed again too, as in the hold ECO, the route stopped on
# a scan enable pin far from either driver (DRT-1231 on merge_count[8]/SE), and it stopped there with
# only the drivers' nets unrouted as well. A wider cell that fits its free sites leaves its
# neighbours' pins alone, so on such a stop the nets of the pin's own cell are routed again with
# them, and the route session runs again, up to three times.
set touched {}
proc unroute {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::touched [$net getName]]} continue
    dict set ::touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach name [dict keys $resized] {
  unroute [$block findInst $name]
}
utl::info FLW 195 "[dict size $touched] nets of the resized drivers routed again"
global_route -end_incremental

for {set attempt 0} {1} {incr attempt} {
  set unrouted $build/${step}_unrouted.odb
  set nets_file $build/${step}_nets.txt
  set route_log $build/${step}_route.log
  write_db $unrouted
  set out [open $nets_file w]
  puts $out [join [dict keys $touched] "\n"]
  close $out
  set ::env(DESIGN_IN) $unrouted
  set ::env(NETS_IN) $nets_file
  set ::env(DRC_OUT) $build/${step}_drc.rpt
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $route_log \
         [file dirname [info script]]/eco_route.tcl >/dev/null 2>@1} message]} {
    break
  }
  set text [read [open $route_log]]
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 196 "the $kind driver ECO's route session stopped, see $route_log"
  }
  # the database keeps the bus brackets of a name escaped, as the router prints it
  set pin_inst [$block findInst [file dirname $pin_name]]
  if {$pin_inst eq "NULL"} {
    set pin_inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
  }
  if {$pin_inst eq "NULL"} {
    utl::error FLW 197 "the $kind driver ECO's route stopped on $pin_name, whose cell is not found"
  }
  global_route -start_incremental
  unroute $pin_inst
  global_route -end_incremental
  utl::info FLW 198 "the nets of [$pin_inst getName] routed again for $pin_name (attempt [expr {$attempt + 1}])"
}
