# top segments
# The top flops are cut into four groups of equal count, one a lane: west and east halves, each
# split into its south and north halves. Each group is cut into four strips from west to east, one
# for each of its lane's segments, in the order of that lane's scan pins. A strip runs from the far
# side of the band towards its lane, and ends in a lockup latch beside the lane's pin. Where a strip
# holds TCK flops, they come first and a lockup latch on TCK follows them.
set band 4.32
set lanes {
  u_lane0 {west north}
  u_lane1 {east north}
  u_lane2 {west south}
  u_lane3 {east south}
}

set flops [scan_flops $block]
set clock_of {}
foreach flop $flops {
  set clock [clock_port [$flop findITerm CLK]]
  if {$clock ni {clk jtag_tck}} {
    utl::error FLW 63 "[$flop getName] is on no known clock ($clock)"
  }
  dict set clock_of $flop $clock
}

lassign [split_by $flops 0 2] west_flops east_flops
set groups {}
foreach {side half} [list west $west_flops east $east_flops] {
  lassign [split_by $half 1 2] south north
  dict set groups "$side south" $south
  dict set groups "$side north" $north
}

# A synchronizer's first stage must feed its second stage and no other cell than a scan flop's SI, so
# it never ends a group ahead of a lockup latch: the group's last other flop moves to its end.
proc latch_safe {order} {
  if {![string match *.meta* [[lindex $order end] getName]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![string match *.meta* [$flop getName]]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  utl::error FLW 64 "a scan group holds only synchronizer first stages"
}

set clk_net [[$block findBTerm clk] getNet]
set tck_net [[$block findBTerm jtag_tck] getNet]
set chains {}
set longest 0.0
foreach {lane place} $lanes {
  set lane_inst [$block findInst $lane]
  set lane_index [string index $lane end]
  set strips [split_by [dict get $groups $place] 0 4]
  set from [expr {[lindex $place 1] eq "south" ? "north" : "south"}]

  # the lane's pins by x, so that each strip meets the nearest one
  set pins [lsort -real -index 1 [lmap segment {0 1 2 3} {
    list $segment [lindex [iterm_center [$lane_inst findITerm scan_in\[$segment\]]] 0]
  }]]
  foreach strip $strips pin $pins {
    set segment [lindex $pin 0]
    set chain [expr {4 * $lane_index + $segment}]
    set tck_flops [lmap flop $strip { if {[dict get $clock_of $flop] ne "jtag_tck"} continue; set flop }]
    set clk_flops [lmap flop $strip { if {[dict get $clock_of $flop] ne "clk"} continue; set flop }]
    set cells {}
    if {[llength $tck_flops] > 0} {
      foreach flop [latch_safe [serpentine $tck_flops $band $from 1]] {
        lappend cells [list $flop flop jtag_tck]
      }
      set latch [new_cell $block DLLx1_ASAP7_75t_R scan_lockup_tck_$chain [inst_center [lindex $cells end 0]]]
      [$latch findITerm CLK] connect $tck_net
      lappend cells [list $latch lockup jtag_tck]
    }
    foreach flop [latch_safe [serpentine $clk_flops $band $from 1]] {
      lappend cells [list $flop flop clk]
    }
    set lane_pin [$lane_inst findITerm scan_in\[$segment\]]
    set latch [new_cell $block DLLx1_ASAP7_75t_R scan_lockup_$chain [iterm_center $lane_pin]]
    [$latch findITerm CLK] connect $clk_net
    lappend cells [list $latch lockup clk]
    dict set chains $chain $cells

    # port to strip to latch to lane
    set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
    $lane_pin disconnect
    set tail [stitch $block $port_net $cells]
    $lane_pin connect $tail
  }
}

# scan outputs
# Each lane's segment end reaches its port through a gate with scan_en, so that scan_out stays low in
# mission mode, and a port buffer after the gate. In shift, scan_en to scan_out runs from port to port
# in the period that the two 2.5 ns port budgets and the 150 ps uncertainty leave, which is less than
# none. Gate, port buffers and scan_en's own port buffer are therefore SLVT cells sized for that
# path: at placement of the scan enable tree's first trial, sizes BUFx12f, AND2x4 and BUFx12f in SLVT
# took the path from -283.0 ps (RVT BUFx12f, AND2x2, BUFx4) to -227.5 ps at SS.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 16} {incr chain} {
  set lane_inst [$block findInst u_lane[expr {$chain / 4}]]
  set lane_pin [$lane_inst findITerm scan_out\[[expr {$chain % 4}]\]]
  set port_net [free_output_port $block scan_out\[$chain\]]
  set location [bterm_center [$block findBTerm scan_out\[$chain\]]]
  set gate [new_cell $block AND2x4_ASAP7_75t_SL scan_out_gate_$chain $location]
  set buffer [new_cell $block BUFx12f_ASAP7_75t_SL scan_out_buffer_$chain $location]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect [$lane_pin getNet]
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
}
# The gates hang on scan_en's port buffer, ahead of the enable's tree, since their path runs from port
# to port within the shift period.
set scan_enable_port_loads scan_out_gate_*
set scan_enable_port_cell BUFx12f_ASAP7_75t_SL
