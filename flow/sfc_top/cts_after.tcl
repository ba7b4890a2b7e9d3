# gated branches to the free tree's mean
# The tree builder leaves the 353 gated branches from 50 ps early to 17 ps late of the free tree, and
# the balance above moves one branch a round. Every gate whose branch comes early by more than half
# a delay buffer gets a chain of buffers ahead of its clock pin, as long as its enable keeps 10 ps.
set delay_cell BUFx4_ASAP7_75t_L
set enable_margin 10.0
estimate_parasitics -placement
set means [branch_means [clock_branches $block [get_clocks clk]]]
set target [lindex [dict get $means free] 1]
set step {}
set aligned 0
dict for {owner entry} $means {
  set gate [$block findInst $owner]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
  set early [expr {$target - [lindex $entry 1]}]
  set count [expr {$step eq {} ? ($early > 10.0 ? 1 : 0) : int(floor($early / $step + 0.5))}]
  set slack [get_property [sta::find_pin $owner/ENA] slack_max]
  set used [expr {$step eq {} ? 20.0 : $step}]
  while {$count > 0 && $slack - 1.1 * $count * $used < $enable_margin} {
    incr count -1
  }
  if {$count <= 0} continue
  set before [clock_latency $owner/CLK]
  lassign [iterm_center [$gate findITerm CLK]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [sta::find_pin $owner/CLK]] \
      -load_pins [sta::find_pin $owner/CLK] -location [list $x $y] -buffer_name gatealign -net_name gatealign_net
  }
  if {$step eq {}} {
    estimate_parasitics -placement
    set step [expr {[clock_latency $owner/CLK] - $before}]
    utl::info FLW 86 [format "gate alignment step %.1f ps a buffer" $step]
  }
  incr aligned
}
set chained [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] gatealign*]]
estimate_parasitics -placement
set means [branch_means [clock_branches $block [get_clocks clk]]]
lassign [branch_cost $means free] cost target
utl::info FLW 87 [format "%d buffers ahead of %d gates; branch means about %.1f ps, spread %.1f ps" $chained $aligned $target $cost]

# the merge's head loop on a branch of its own
# The merge's heads, read indices and counts time against each other every cycle through the
# four-way compare, and they lie on both sides of the keep-out, where the tree splits at its root. On
# the fourth build of release 1.1 their arrivals spread over 38.6 ps at SS, and the worst setup path of
# the top (-5.78 ps, from head_data[0] to head_data[2]) had 55 ps of launch after capture, half of it
# the derates on the tree below the root. On a branch of their own they share all but their leaf.
source [file dirname [info script]]/../lib/own_branch.tcl
source [file dirname [info script]]/../lib/routed_balance.tcl
source [file dirname [info script]]/route.tcl
own_branch $block clk {u_merge4.*} mergebranch BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L 16 20.0 \
  $max_route_layer $route_adjustment 8.0 5.0

# the tree on its global route
# The balance above reads placement parasitics; the tree is routed globally once and balanced again
# on that route (flow/lib/routed_balance.tcl). Its target lies half a delay buffer's step below the
# latest leaf, and at least 8 ps, and the merge's branch aims 8 ps below the latest leaf plus its
# margin. With a target 16 ps below the latest leaf, the top's registers of the clean run of 3034274
# spread over 80.0 ps at the end of this stage on its global route at SS, and with these targets over
# 50.1 ps (runs/rtl_repair.rst, The top's register spread). The gated mean that the macros' leaves
# are sized to moves with the registers.
set moved [balance_on_global_route $block clk $max_route_layer $route_adjustment 8.0 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L]
dict set leaf_targets clk [expr {[dict get $leaf_targets clk] + $moved}]
estimate_parasitics -placement
