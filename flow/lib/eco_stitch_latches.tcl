set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source [file dirname [info script]]/stitch.tcl
set block [ord::get_db_block]

# lockup latches on the routed stitches whose capture clock still arrives too late
# The tree stage orders each scan segment by the clock arrivals on its global route and puts a
# lockup latch on every stitch its model leaves unsafe. The detailed routes and the wire ECO move
# the arrivals again: on the fifth 1.1 top build, two stitches between the merge's FIFO entries
# (u_merge4.store) had their capture clock 20.5 and 18.8 ps after their launch clock at FF on the
# final layout, against the stitch check's allowance of 8 ps, and met hold only through their hold
# buffers. Each such stitch gets a latch here, transparent while the launch clock is low, on the
# launch flop's own clock net, placed at the launch flop, between its QN and the stitch's first
# buffer or SI. The next SI then changes half a cycle after the launch edge, so the stitch meets
# hold by construction; the buffers behind the latch stay, since taking them out moves more wires.
#
# SKEWS_IN is the stitch list of the final stitch check (scripts/check_stitches.tcl with SKEWS set),
# run on this stage's input: launch, capture, capture clock after launch at FF with the derates and
# without the common path's pessimism (ps), buffers on the stitch, and hold slack without them (ps).
# A stitch within a guard of that check's failure gets a latch, since the new latches and the routes
# made again beside them move the arrivals by a little more.
set stitch_allowance [expr {$top_cell eq "sfc_lane" ? 12.0 : 8.0}]
set stitch_guard 3.0
set lockup_cell DLLx1_ASAP7_75t_R

proc stitch_input_on {inst net} {
  # the pins of the stitch, from SI back through buffers and inverters to a load pin on the launch's
  # QN net
  set pins {}
  set iterm [$inst findITerm SI]
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend pins $iterm
    if {[$iterm getNet] eq $net} break
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set iterm [[$driver getInst] findITerm A]
  }
  if {[[lindex $pins end] getNet] ne $net} {
    return NULL
  }
  # The latch goes in front of the first cell of the stitch that serves it alone. On the second
  # repaired top an inverter on QN fed both the stitch and the flop's functional loads (the second
  # stage of two synchronizers, and a beat register), and a latch in front of it put those loads
  # behind the latch, which sign-off's equivalence checks failed on three registers.
  set chosen [lindex $pins 0]
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set out_net [[lindex $pins $index] getNet]
    set loads 0
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [$out_net getBTermCount] > 0} break
    set chosen [lindex $pins [expr {$index + 1}]]
  }
  return $chosen
}

# The first stage of a synchronizer (the register meta of sfc_sync and sfc_reset_sync) takes no latch,
# as in the tree stage: sign-off's crossing check requires it to feed the second stage alone, besides
# the next SI, and failed the second repaired top on two such latches. Its stitch is left to its hold
# buffers.
proc synchronizer_first {name} {
  return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?\$} $name]
}

# the nets of a cell, unrouted once
proc unroute {inst touched_name} {
  upvar $touched_name touched
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# cells whose box lies within reach of a box
proc cells_near {block box reach} {
  set found {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} continue
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach ||
        [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
    lappend found $other
  }
  return $found
}

# legalizes the given cells alone, with every other placed cell held where it is
proc legalize_alone {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set candidates {}
set lines [split [string trim [read [open $::env(SKEWS_IN)]]] "\n"]
if {[llength $lines] == 0} {
  utl::error FLW 190 "the stitch list $::env(SKEWS_IN) is empty"
}
foreach line $lines {
  # the names keep the database's escapes, so the line is split on blanks and not read as a list
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 4]]} {
    utl::error FLW 191 "unparsed stitch line: $line"
  }
  lassign $fields launch capture skew buffers unbuffered
  if {$skew > $stitch_allowance - $stitch_guard && $unbuffered < $stitch_guard} {
    lappend candidates [list $launch $capture $skew $buffers $unbuffered]
  }
}

# The global router follows only the nets made after its incremental mode starts.
source $block_dir/route.tcl
set_global_routing_layer_adjustment M2-$max_route_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
global_route -start_incremental

set added {}
set touched {}
set stitch_rows {}
foreach candidate $candidates {
  lassign $candidate launch_name capture_name skew buffers unbuffered
  set launch [$block findInst $launch_name]
  set capture [$block findInst $capture_name]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    utl::error FLW 192 "stitch $launch_name to $capture_name: cell not found"
  }
  if {[synchronizer_first $launch_name]} {
    utl::warn FLW 226 [format "%s to %s gets no latch, since %s is a synchronizer's first stage (capture %.1f ps after launch, hold %.1f ps without its %d buffers)" \
      $launch_name $capture_name $launch_name $skew $unbuffered $buffers]
    continue
  }
  set qn_net [[$launch findITerm QN] getNet]
  set input [stitch_input_on $capture $qn_net]
  if {$input eq "NULL"} {
    utl::error FLW 193 "stitch $launch_name to $capture_name does not run from QN through buffers to SI"
  }
  # the latch stands at the cell that drives its input: the launch flop, or the last cell that the
  # stitch shares with other loads
  set d_net [$input getNet]
  set name stitch_latch_[expr {[llength $added] + 1}]
  lassign [[[$d_net getFirstOutput] getInst] getLocation] x y
  set latch [new_cell $block $lockup_cell $name [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $d_net
  set net [odb::dbNet_create $block ${name}_net]
  [$latch findITerm Q] connect $net
  $input disconnect
  $input connect $net
  lappend added $latch
  dict set stitch_rows $launch_name $name
  utl::info FLW 194 [format "%s between %s and %s (capture %.1f ps after launch, hold %.1f ps without its %d buffers)" \
    $name $launch_name $capture_name $skew $unbuffered $buffers]
}
utl::info FLW 195 "[llength $added] lockup latches on [llength $lines] stitches"

if {[llength $added] > 0} {
  # legalize the latches alone
  global_connect
  legalize_alone $block $added

  # The nets of the latches and of every cell within reach of one are routed again, as in the hold
  # ECO, since the router reads pin access again beside a new cell.
  foreach latch $added {
    unroute $latch touched
    foreach other [cells_near $block [$latch getBBox] [ord::microns_to_dbu 0.3]] {
      unroute $other touched
    }
  }
  global_route -end_incremental
}

# the stitching list of the tree stage, with the latches after their launch flops
set rows {}
set list_file $build/scan_chains.txt
set header {}
foreach row [split [string trim [read [open $list_file]]] "\n"] {
  if {[string match "#*" $row]} {
    set header $row
    continue
  }
  lappend rows $row
}
set out [open $build/5_6_scan_chains.txt w]
puts $out $header
set chain {}
set position 0
foreach row $rows {
  set row [regexp -all -inline {\S+} $row]
  lassign $row row_chain row_position cell kind clock
  if {$row_chain ne $chain} {
    set chain $row_chain
    set position 0
  }
  puts $out [join [lreplace $row 1 1 $position] " "]
  incr position
  if {$kind eq "flop" && [dict exists $stitch_rows $cell]} {
    set latch [$block findInst [dict get $stitch_rows $cell]]
    lassign [inst_center $latch] lx ly
    puts $out [format "%s %d %s lockup %s %.3f %.3f" $chain $position [$latch getName] $clock $lx $ly]
    incr position
    dict unset stitch_rows $cell
  }
}
close $out
if {[dict size $stitch_rows] > 0} {
  utl::error FLW 196 "launch flops not in $list_file: [dict keys $stitch_rows]"
}

if {[llength $added] == 0} {
  write_db $::env(DESIGN_OUT)
  return
}

# the route of the touched nets, in a session of its own as in the hold ECO
# The router can stop on a pin that had access points when it started (DRT-1231 on
# u_merge4.store[760]/D beside a latch, in its third pass, in a test on the fifth 1.1 top build).
# As in the hold ECO, the latches beside the pin, or else the pin's own cell, then step two sites
# away, with their neighbours' nets unrouted, and the route session runs again, up to three times.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set unrouted $build/5_6_stitches_unrouted.odb
set nets_file $build/5_6_stitches_nets.txt
set route_log $build/5_6_stitches_route.log
for {set attempt 0} {1} {incr attempt} {
  write_db $unrouted
  set out [open $nets_file w]
  puts $out [join [dict keys $touched] "\n"]
  close $out
  set ::env(DESIGN_IN) $unrouted
  set ::env(NETS_IN) $nets_file
  set ::env(DRC_OUT) $build/5_6_stitches_drc.rpt
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $route_log \
         [file dirname [info script]]/eco_route.tcl >/dev/null 2>@1} message]} {
    break
  }
  set text [read [open $route_log]]
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 197 "the latches' route session stopped, see $route_log"
  }
  # the database keeps the bus brackets of a name escaped, as the router prints it
  set pin_inst [$block findInst [file dirname $pin_name]]
  if {$pin_inst eq "NULL"} {
    set pin_inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
  }
  if {$pin_inst eq "NULL"} {
    utl::error FLW 199 "the latches' route stopped on $pin_name, whose cell is not found"
  }
  global_route -start_incremental
  set pin_box [$pin_inst getBBox]
  set steps [lmap other [cells_near $block $pin_box [ord::microns_to_dbu 1.0]] {
    if {[lsearch -exact $added $other] < 0} continue
    set other
  }]
  if {![llength $steps]} {
    set steps [list $pin_inst]
  }
  foreach inst $steps {
    lassign [$inst getLocation] x y
    set direction [expr {[[$inst getBBox] xMin] >= [$pin_box xMin] && $inst ne $pin_inst ? 1 : -1}]
    $inst setLocation [expr {$x + $direction * 2 * $site}] $y
    utl::info FLW 189 "[$inst getName] steps two sites away from $pin_name (attempt [expr {$attempt + 1}])"
  }
  legalize_alone $block $steps
  foreach inst [concat $steps [cells_near $block $pin_box [ord::microns_to_dbu 1.0]]] {
    unroute $inst touched
    foreach other [cells_near $block [$inst getBBox] [ord::microns_to_dbu 0.3]] {
      unroute $other touched
    }
  }
  global_route -end_incremental
}
utl::info FLW 198 "[llength $added] lockup latches placed and [dict size $touched] nets routed again"
