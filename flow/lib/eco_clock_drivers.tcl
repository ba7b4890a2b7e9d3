set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# clock drivers one size up where a sink stays over the slew limit
# A leaf that a run store macro's clock pin joins after the tree carries 25 fF of pin on top of its
# registers. On the first repaired lane, clknet_leaf_45_clk_regs (36 fF) left stitch_lockup_417/CLK at
# 61.0 ps at TT behind a BUFx8 that the clock sink ECO had already made SLVT, against sign-off's 60 ps;
# a BUFx10 gave 56.0 ps. Each driver of a pin still over the sink ECO's limit steps up the buffer sizes
# of its flavor until every pin of its net is under it. The wider cells are legalized with every other
# cell locked, and the nets of the resized drivers and of the cells beside them are routed again in a
# session of their own, as in the hold ECO.
if {$corners ne "TT"} {
  utl::error FLW 190 "the clock driver ECO reads slews at TT alone, not at $corners"
}
set clock_slew_limit 57.0
set sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [regexp {^(clkbuf_|clkload)} [[$iterm getInst] getName]]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend over $iterm
    }
  }
  return $over
}

# the worst of a net's register and latch clock pins, the pins that sign-off's slew limit reads
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [regexp {^(clkbuf_|clkload)} [[$iterm getInst] getName]]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The global router follows only the changes made after its incremental mode starts.
if {[file exists $block_dir/route.tcl]} {
  source $block_dir/route.tcl
}
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental

set resized {}
foreach iterm [clock_pins_over $clock_slew_limit] {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set name [$driver getName]
  if {[dict exists $resized $name]} continue
  set before [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $before -> size flavor] || [lsearch -exact $sizes $size] < 0} {
    utl::warn FLW 191 "[[$iterm getInst] getName]/CLK is over the limit behind $name ($before), which has no larger size"
    continue
  }
  set slew_before [net_slew $net]
  for {set index [expr {[lsearch -exact $sizes $size] + 1}]} {$index < [llength $sizes]} {incr index} {
    replace_cell $name [lindex $sizes $index]_ASAP7_75t_$flavor
    if {[net_slew $net] <= $clock_slew_limit} break
  }
  dict set resized $name 1
  utl::info FLW 192 [format "%s from %s to %s, worst clock pin %.1f to %.1f ps at TT" $name $before \
    [[$driver getMaster] getName] $slew_before [net_slew $net]]
}
set left [clock_pins_over $clock_slew_limit]
foreach iterm $left {
  utl::warn FLW 193 [format "%s/CLK stays at %.1f ps at TT" [[$iterm getInst] getName] \
    [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] slew_max]]
}
utl::info FLW 194 "[dict size $resized] clock drivers resized; [llength $left] clock pins left over $clock_slew_limit ps at TT"
if {[dict size $resized] == 0} {
  global_route -end_incremental
  write_db $::env(DESIGN_OUT)
  return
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
  set unrouted $build/5_5_drivers_unrouted.odb
  set nets_file $build/5_5_drivers_nets.txt
  set route_log $build/5_5_drivers_route.log
  write_db $unrouted
  set out [open $nets_file w]
  puts $out [join [dict keys $touched] "\n"]
  close $out
  set ::env(DESIGN_IN) $unrouted
  set ::env(NETS_IN) $nets_file
  set ::env(DRC_OUT) $build/5_5_drivers_drc.rpt
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $route_log \
         [file dirname [info script]]/eco_route.tcl >/dev/null 2>@1} message]} {
    break
  }
  set text [read [open $route_log]]
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 196 "the clock driver ECO's route session stopped, see $route_log"
  }
  # the database keeps the bus brackets of a name escaped, as the router prints it
  set pin_inst [$block findInst [file dirname $pin_name]]
  if {$pin_inst eq "NULL"} {
    set pin_inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
  }
  if {$pin_inst eq "NULL"} {
    utl::error FLW 197 "the clock driver ECO's route stopped on $pin_name, whose cell is not found"
  }
  global_route -start_incremental
  unroute $pin_inst
  global_route -end_incremental
  utl::info FLW 198 "the nets of [$pin_inst getName] routed again for $pin_name (attempt [expr {$attempt + 1}])"
}
