# clock gates at the leaves
# The tree builder treats a clock gate as a macro: it hangs the gates on a tree of their own, builds a
# tree below each gate and delays the free registers to match. With 352 gates at the top this put
# the registers 86 ps apart at SS and the free tree behind 14 delay buffers.
#
# Here each gate's registers are cut by position into clusters of at most gate_cluster, and each
# cluster is represented in the tree's build by one plain flop at its middle, whose clock pin the tree
# builder clusters and balances with the free registers. After the tree, each such flop gives way to
# a gate of its own on the same leaf, which drives the cluster. The first gate of a cluster set keeps
# the gate's name and its gated net's name, the others add _leaf and a count. The free registers of
# each leaf then take a buffer of their own on the leaf, which stands for the gate's delay, and every
# gate and such buffer is sized so that its registers arrive at the gated registers' mean. The lanes,
# which the tree builder balanced against the stand-ins, are delayed by as much as the registers
# moved.

source [file dirname [info script]]/tree_detours.tcl
source [file dirname [info script]]/groups.tcl

set gate_cluster 14
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_stand_in DFFHQNx1_ASAP7_75t_R
set free_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lane_delay_cell BUFx4_ASAP7_75t_L
set lane_clock clk
set leaf_slew_limit 75.0
set leaf_span 20.0
set leaf_delay_cell BUFx2_ASAP7_75t_L
set leaf_early 8.0

# Gates on a clock port's net whose loads are all scan flops leave the netlist, and a stand-in flop
# on the gate's clock net takes the place of each cluster of their registers.
proc lift_gates {block} {
  global lifted_clusters gate_cluster gate_stand_in leaf_span
  set lifted_clusters {}
  set stand_in [[ord::get_db] findMaster $gate_stand_in]
  set lifted 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set enable [[$inst findITerm ENA] getNet]
    set test [[$inst findITerm SE] getNet]
    if {$clock eq "NULL" || $gated eq "NULL" || $enable eq "NULL" || $test eq "NULL" \
          || [llength [$clock getBTerms]] == 0 || [llength [$gated getBTerms]] > 0} {
      incr kept
      continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set loads {}
        break
      }
      lassign [iterm_center $iterm] x y
      lappend loads [list $x $y $iterm]
    }
    if {![llength $loads]} {
      incr kept
      continue
    }
    set name [$inst getName]
    set gated_name [$gated getName]
    set index 0
    foreach group [position_groups $loads $gate_cluster $leaf_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set proxy [odb::dbInst_create $block $stand_in ${name}_stand_in$index]
      $proxy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $proxy setPlacementStatus PLACED
      [$proxy findITerm CLK] connect $clock
      set sinks {}
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        lappend sinks "[[$iterm getInst] getName]"
      }
      set gate_name [expr {$index == 0 ? $name : "${name}_leaf$index"}]
      set net_name [expr {$index == 0 ? $gated_name : "${gated_name}_leaf$index"}]
      lappend lifted_clusters [list [$proxy getName] $gate_name $net_name [$enable getName] [$test getName] $sinks]
      incr index
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    incr lifted
  }
  utl::info FLW 150 [format "%d clock gates lifted in %d clusters for the tree, %d kept" \
    $lifted [llength $lifted_clusters] $kept]
}

# mean clock latency of a list of pins, {} when none is timed
proc mean_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set latency [clock_latency $pin]
    if {$latency ne {}} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : {}}]
}

proc gate_size_for {loads} {
  global gate_sizes
  return [lindex $gate_sizes [expr {$loads <= 4 ? 0 : ($loads <= 8 ? 1 : ($loads <= 12 ? 2 : 3))}]]
}

proc leaf_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc leaf_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Each cell steps one size toward its clock's target in each round, never below its floor, and keeps
# the best size it met; returns each cell's offset from the target at that size.
proc size_leaves {made targets root_of floors} {
  set best {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach entry $made {
      lassign $entry inst pins sizes
      set latency [mean_latency $pins]
      if {$latency eq {}} continue
      set name [$inst getName]
      set offset [expr {$latency - [dict get $targets [dict get $root_of $name]]}]
      set size [[$inst getMaster] getName]
      if {![dict exists $best $name] || abs($offset) < abs([lindex [dict get $best $name] 1])} {
        dict set best $name [list $size $offset]
      }
      set index [lsearch -exact $sizes $size]
      if {$offset > 3.0 && $index < [llength $sizes] - 1} {
        incr index
      } elseif {$offset < -3.0 && $index > [dict get $floors $name]} {
        incr index -1
      } else {
        continue
      }
      set next [lindex $sizes $index]
      if {[dict exists $best $name,tried,$next]} continue
      dict set best $name,tried,$next 1
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr changed
    }
    utl::info FLW 151 [format "leaf sizing round %d toward %s ps: %d cells resized" $round \
      [join [lmap {root value} $targets { format "%.1f at %s" $value $root }] ", "] $changed]
    if {$changed == 0} break
  }
  set offsets {}
  foreach entry $made {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {![dict exists $best $name]} {
      dict set offsets $name {}
      continue
    }
    lassign [dict get $best $name] size offset
    if {[[$inst getMaster] getName] ne $size} {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    dict set offsets $name $offset
  }
  return $offsets
}

# Each stand-in gives way to its cluster's gate, the free registers of each leaf take a buffer, and
# both are sized to the gated registers' mean.
proc lower_gates {block} {
  global lifted_clusters gate_sizes free_sizes lane_delay_cell
  clear_tree_walls $block {*}[split $::clock_route_layers -]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # the mean of the core clock's registers on the tree as built, stand-ins counted, which the lanes
  # were balanced to
  set register_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_port_of_net [buffered_from $net]] ne $::lane_clock} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
            && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend register_pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  set ::register_mark [mean_latency $register_pins]
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sfc_lane"} {
      lappend lane_pins [$inst getName]/clk
    }
  }

  # gates in place of the stand-ins
  set made {}
  foreach cluster $lifted_clusters {
    lassign $cluster proxy_name gate_name net_name enable_name test_name sinks
    set proxy [$block findInst $proxy_name]
    set leaf [[$proxy findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      utl::error FLW 153 "$proxy_name has no clock after the tree"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster [gate_size_for [llength $sinks]]] $gate_name]
    $gate setLocation {*}[$proxy getLocation]
    $gate setPlacementStatus PLACED
    odb::dbInst_destroy $proxy
    set gated [odb::dbNet_create $block $net_name]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $leaf
    [$gate findITerm ENA] connect [$block findNet $enable_name]
    [$gate findITerm SE] connect [$block findNet $test_name]
    [$gate findITerm GCLK] connect $gated
    set pins {}
    foreach sink $sinks {
      [[$block findInst $sink] findITerm CLK] connect $gated
      lappend pins $sink/CLK
    }
    lappend made [list $gate $pins $gate_sizes]
  }

  # a buffer for each group of free registers of a leaf, cut by position as the gates' clusters are
  # The timer's parasitics are estimated again first, since insert_buffer stops on nets that changed
  # in the database alone (EST-0104).
  estimate_parasitics -placement
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set free {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # The lockup latches at the lanes' scan ports count as free registers, since on the leaf
      # buffer itself they came 40 to 60 ps ahead of the registers at SS in the third build.
      if {[regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [iterm_center $iterm] x y
        lappend free [list $x $y $iterm]
      }
    }
    if {![llength $free]} continue
    foreach group [position_groups $free $::gate_cluster $::leaf_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins [lmap load $group { expr {"[[[lindex $load 2] getInst] getName]/CLK"} }]
      # The new net's name is the buffer's with _net: insert_buffer numbers the two names apart, and a
      # net that took a cell's name stopped yosys on the final netlist (lanealign5810 at the top).
      set buffer_name freeleaf_[incr count]
      insert_buffer -buffer_cell [lindex $free_sizes 2] -net [get_nets -of_objects [sta::find_pin [lindex $pins 0]]] \
        -load_pins [lmap pin $pins { sta::find_pin $pin }] -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      # insert_buffer may add a count to the name, so the buffer is found as the registers' driver
      set buffer [[[[lindex $group 0 2] getNet] getFirstOutput] getInst]
      lappend made [list $buffer $pins $free_sizes]
    }
  }
  utl::info FLW 152 [format "%d clock gates at the leaves, %d leaf buffers for the free registers" [llength $lifted_clusters] $count]

  # one target for each clock: the mean of its gated registers
  estimate_parasitics -placement
  set gated_pins {}
  set root_of {}
  foreach entry $made {
    set inst [lindex $entry 0]
    set root [clock_port_of_net [buffered_from [[$inst findITerm [leaf_input $inst]] getNet]]]
    dict set root_of [$inst getName] $root
    if {[string match ICG* [[$inst getMaster] getName]] || ![dict exists $gated_pins $root]} {
      dict lappend gated_pins $root {*}[lindex $entry 1]
    }
  }
  set targets {}
  dict for {root pins} $gated_pins {
    dict set targets $root [mean_latency $pins]
  }
  set ::leaf_targets $targets

  # slew floor: the least size of each cell whose output slew at SS meets leaf_slew_limit on
  # placement parasitics. Sized for latency alone, the routed top had 376 register clock pins over
  # sign-off's 60 ps at TT (120.4 ps at worst); placement parasitics at SS read 1.3 to 1.6 times the
  # routed slew at TT on compact leaves there, and less on leaves over 40 um wide, which the span
  # limit above cuts.
  set floors {}
  set still 0
  foreach entry $made {
    lassign $entry inst pins sizes
    set output [leaf_output $inst]
    set index 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
    while {[get_property [sta::find_pin "[$inst getName]/$output"] slew_max] > $::leaf_slew_limit \
             && $index < [llength $sizes] - 1} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    }
    if {[get_property [sta::find_pin "[$inst getName]/$output"] slew_max] > $::leaf_slew_limit} {
      incr still
    }
    dict set floors [$inst getName] $index
  }
  utl::info FLW 157 [format "slew floor at %.0f ps at SS: %d cells over it at their largest size" \
    $::leaf_slew_limit $still]

  # latency: sizes at or above the floor toward the target, then a delay buffer ahead of each cell
  # that is still early by more than leaf_early at its floor, and the sizes again
  set delayed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set offsets [size_leaves $made $targets $root_of $floors]
    set early {}
    foreach entry $made {
      lassign $entry inst pins sizes
      set name [$inst getName]
      set offset [dict get $offsets $name]
      if {$offset ne {} && $offset < -$::leaf_early \
            && [lsearch -exact $sizes [[$inst getMaster] getName]] == [dict get $floors $name]} {
        lappend early $inst
      }
    }
    if {$pass == 2 || ![llength $early]} break
    estimate_parasitics -placement
    foreach inst $early {
      set input [sta::find_pin "[$inst getName]/[leaf_input $inst]"]
      lassign [iterm_center [$inst findITerm [leaf_input $inst]]] x y
      insert_buffer -buffer_cell $::leaf_delay_cell -net [get_nets -of_objects $input] -load_pins $input \
        -location [list $x $y] -buffer_name leafdelay -net_name leafdelay_net
      incr delayed
    }
    utl::info FLW 158 [format "pass %d: a delay buffer ahead of %d early cells" $pass [llength $early]]
  }
  set values [lsort -real [lsearch -all -inline -not -exact [dict values $offsets] {}]]
  utl::info FLW 154 [format "leaf groups from %.1f to %.1f ps of the gated mean (median %.1f), %d delay buffers" \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]] $delayed]

  # the lanes move with the registers
  estimate_parasitics -placement
  foreach pin_name $lane_pins {
    set pin [sta::find_pin $pin_name]
    set before [clock_latency $pin_name]
    set goal [expr {$before + [dict get $targets $::lane_clock] - $::register_mark}]
    set step {}
    set added 0
    while {1} {
      set now [clock_latency $pin_name]
      set short [expr {$goal - $now}]
      if {$step eq {} ? $short < 10.0 : $short < $step / 2.0} break
      lassign [iterm_center [[$block findInst [lindex [split $pin_name /] 0]] findITerm clk]] x y
      insert_buffer -buffer_cell $lane_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name lanealign -net_name lanealign_net
      estimate_parasitics -placement
      set step [expr {[clock_latency $pin_name] - $now}]
      if {[incr added] >= 8} break
    }
    utl::info FLW 155 [format "%s from %.1f to %.1f ps behind %d delay buffers (goal %.1f)" \
      $pin_name $before [clock_latency $pin_name] $added $goal]
  }
}

# A leaf buffer that took a macro's clock pin after the tree is sized again for its new load.
proc refit_leaves {block net_names} {
  global free_sizes leaf_targets
  estimate_parasitics -placement
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set index [lsearch -exact $free_sizes [[$driver getMaster] getName]]
    if {$index < 0} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
    }
    set target [dict get $leaf_targets [clock_port_of_net [buffered_from $net]]]
    set before [mean_latency $pins]
    set offset [expr {$before - $target}]
    while {$offset > 3.0 && $index < [llength $free_sizes] - 1} {
      incr index
      $driver swapMaster [[ord::get_db] findMaster [lindex $free_sizes $index]]
      estimate_parasitics -placement
      set offset [expr {[mean_latency $pins] - $target}]
    }
    utl::info FLW 156 [format "%s with its macro from %.1f to %.1f ps of the gated mean at %s" \
      $net_name [expr {$before - $target}] $offset [[$driver getMaster] getName]]
  }
}
