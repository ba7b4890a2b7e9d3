# scan enable tree
# repair_design buffers scan_en as a string along its Steiner tree, with loads hung on every buffer:
# on the first layout of the repaired design that was 27 buffers and 1.39 ns inside the lane, and 30
# buffers and 1.78 ns at the top into the lanes' own 1.19 ns, against a shift period of 5 ns whose
# first 2.5 ns the tester takes. Here the string gives way to a tree cut by position. The port drives
# one port buffer beside it. That buffer drives the level's port loads (at the top, the scan_out
# gates, whose path runs from port to port) and the tree's root beside it. Below the root each level
# halves its loads by position into groups of at most se_node_size, with a buffer at each group's
# middle, and the leaves take at most se_leaf_size loads within se_leaf_span um. The stage's
# repair_design, run after the tree with scan_en free, then mends any long wire or slew that the
# tree leaves.

source [file dirname [info script]]/groups.tcl

set se_leaf_size 24
set se_leaf_span 24.0
set se_node_size 6
set se_leaf_cell BUFx6f_ASAP7_75t_R
set se_node_cell BUFx12f_ASAP7_75t_R

# the loads of a net and of every buffer below it, and those buffers
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $loads $buffers]
}

proc mean_point {group} {
  set xs [lmap load $group {lindex $load 0}]
  set ys [lmap load $group {lindex $load 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a buffer at location whose output net takes the given input pins
# The net's name is not the buffer's: in SPEF, NAME:N names a pin of instance NAME before a node of
# net NAME, so a net named as an instance loses its wires in the parasitics' reader.
proc tree_buffer {block master name location iterms} {
  set inst [new_cell $block $master $name $location]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $inst
}

# port_load_pattern: instance names of loads that hang on the port buffer's net
proc scan_enable_tree {block port_load_pattern port_cell} {
  global se_leaf_size se_leaf_span se_node_size se_leaf_cell se_node_cell
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]
  lassign [buffered_loads $port_net] iterms buffers
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set port_loads {}
  set loads {}
  foreach iterm $iterms {
    if {$port_load_pattern ne "" && [string match $port_load_pattern [[$iterm getInst] getName]]} {
      lappend port_loads $iterm
    } else {
      lappend loads [concat [iterm_center $iterm] [list $iterm]]
    }
  }

  # leaves, then levels of nodes up to the root
  set level 0
  set size $se_leaf_size
  set span $se_leaf_span
  set master $se_leaf_cell
  set counts {}
  while {[llength $loads] > 1} {
    set next {}
    set index 0
    foreach group [position_groups $loads $size $span] {
      set inst [tree_buffer $block $master scan_en_tree_${level}_$index [mean_point $group] \
        [lmap load $group {lindex $load 2}]]
      lappend next [concat [inst_center $inst] [list [$inst findITerm A]]]
      incr index
    }
    lappend counts $index
    set loads $next
    set size $se_node_size
    set span 1e9
    set master $se_node_cell
    incr level
  }

  # root and port buffer beside the port
  set location [bterm_center $port]
  set root [lindex [lindex $loads 0] 2]
  set port_buffer [tree_buffer $block $port_cell scan_en_port_buffer $location [concat $port_loads [list $root]]]
  [$port_buffer findITerm A] connect $port_net
  set root_inst [$root getInst]
  $root_inst setLocation {*}[$port_buffer getLocation]
  utl::info FLW 140 "scan_en tree: [llength $buffers] buffers taken out; [llength $iterms] loads, [llength $port_loads] on the port buffer; buffers by level from the leaves [join $counts {, }]"
}
