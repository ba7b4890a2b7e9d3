set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source [file dirname [info script]]/stitch.tcl
source [file dirname [info script]]/clock_branches.tcl
set block [ord::get_db_block]

# clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, M5 has 19, and the tree is routed on M4 to M6.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder puts macros on a tree of their own, clocked well before the flops. Their clock pins
# leave the tree for its build and join the nearest leaf of the flops' tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match sfc_lane [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_reference registers
if {![info exists cts_extra] && [file exists $block_dir/cts.tcl]} {
  set cts_extra $block_dir/cts.tcl
}
if {[info exists cts_extra]} {
  source $cts_extra
}
if {[info exists gates_at_leaves] && $gates_at_leaves} {
  source [file dirname [info script]]/gate_leaves.tcl
  lift_gates $block
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $cts_buffers -sink_clustering_enable \
  -repair_clock_nets {*}[expr {[info exists cts_arguments] ? $cts_arguments : {}}]

# gated branches against the free tree
# The tree builder hangs the gates near the root and matches their branches to the free tree only
# coarsely, by whole delay buffers on its own estimate. Enables keep 10 ps of setup at every move.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
move_stray_registers $block
if {[info exists gates_at_leaves] && $gates_at_leaves} {
  lower_gates $block
}
balance_branches $block $balance_reference 10 BUFx4_ASAP7_75t_L
if {[file exists $block_dir/cts_after.tcl]} {
  source $block_dir/cts_after.tcl
}

# macros onto the nearest leaf of their own clock
# Each macro takes a leaf of its own, since two macros on one leaf stretched its net across a channel
# and broke the clock slew limit at the leaf's flops.
set taken_leaves {}
foreach {iterm root} $macro_clocks {
  set location [iterm_center $iterm]
  set best {}
  set best_distance 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[buffered_from $net] ne $root || [dict exists $taken_leaves [$net getName]]} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    set distance [manhattan $location [inst_center [$driver getInst]]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 70 "no clock leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict set taken_leaves [$best getName] 1
  utl::info FLW 71 [format "%s clock from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $best_distance]
}

if {[info exists gates_at_leaves] && $gates_at_leaves} {
  refit_leaves $block [dict keys $taken_leaves]
}

# The macro wires join the leaves after the tree was built, so long leaf nets get repeaters.
estimate_parasitics -placement
repair_clock_nets

# constraints after the tree
# The SDC is read again, so that port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
source [file dirname [info script]]/restitch.tcl
estimate_parasitics -placement

# timing repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
# mirroring in a session of its own
# On the top's tree database, byte-equal in four runs, optimize_mirroring in this session gave two
# results (14,475 and 14,474 instances turned, differing in three clock buffers); in six fresh
# sessions on the written database it gave one result. Its orientations are applied here.
write_db $build/4_1_placed.odb
set ::env(MIRROR_IN) $build/4_1_placed.odb
set ::env(MIRROR_OUT) $build/4_1_mirrored.txt
exec openroad -exit -no_init -threads 1 -log $build/4_1_mirror.log [file dirname [info script]]/mirror.tcl
set mirrored 0
set in [open $build/4_1_mirrored.txt]
while {[gets $in line] >= 0} {
  lassign $line name orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [llength $line] != 2} {
    utl::error FLW 212 "unreadable mirroring line: $line"
  }
  $inst setLocationOrient $orient
  incr mirrored
}
close $in
utl::info FLW 213 "$mirrored instances mirrored in a session of their own"
check_placement -verbose
estimate_parasitics -placement

set reports $build/4_1_cts.rpt
file delete $reports
foreach command {
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_clock_skew}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay min -group_path_count 10 -format end}
  {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_design_area
} {
  tee -file $reports -append $command
}
write_db $build/4_1_cts.odb
