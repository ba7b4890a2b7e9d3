proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# inputs
set level [setting LEVEL sfc_lane]
if {$level ni {sfc_lane sfc_top}} {
  stop "LEVEL is $level, not sfc_lane or sfc_top"
}
set odb [setting ODB build/$level/6_final.odb]
set spef [setting SPEF build/$level/6_final.spef]
set activity [setting ACTIVITY build/signoff/$level/activity/activity.tcl]
set out [setting OUT build/sta/power_groups]
set inputs [list $odb $spef $activity]
if {$level eq "sfc_top"} {
  set lane_view [setting LANE_VIEW build/lane_views/sfc_lane_tt.lib]
  set lane_groups [setting LANE_GROUPS $out/sfc_lane_groups.tsv]
  lappend inputs $lane_view $lane_groups
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
if {![regexp {\.(saif|tcl)$} $activity -> activity_kind]} {
  stop "ACTIVITY $activity is neither a SAIF nor a Tcl activity file"
}

# The top counts each lane at the lane's own total, as sign-off does, since the lane's Liberty view
# carries no power.
if {$level eq "sfc_top"} {
  set lane_mw ""
  set file [open $lane_groups]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "total with lanes"} {
      set lane_mw [lindex $fields 5]
    }
  }
  close $file
  if {![string is double -strict $lane_mw] || $lane_mw <= 0} {
    stop "$lane_groups gives no lane total"
  }
}

# Macro views are read with their clock-to-output arcs as combinational. With rising_edge arcs the timer
# gives a macro's outputs and their whole fanout no activity, whatever the workload sets (1,396 pins of
# the lane, about 900 more at the top). The arc's type changes no power table.
proc read_macro_view {view} {
  global out
  set text [exec gzip -dcf $view]
  if {![regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]} {
    stop "$view has no rising_edge arc to mend"
  }
  set file [open $out/[file rootname [file tail $view]].lib w]
  puts -nonewline $file $text
  close $file
  read_liberty $out/[file rootname [file tail $view]].lib
}

# typical corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
file mkdir $out
read_macro_view $nldm/fakeram_256x64.lib
read_macro_view $nldm/fakeram7_256x32.lib
if {$level eq "sfc_top"} {
  read_macro_view $lane_view
}

read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ports as in the SDC
# The SDC itself is not read, because its clocks and case analysis would replace the workload's
# activity on the pins that they reach, which sign-off's power keeps.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# activity
# A Tcl file is sign-off's own activity of the locked bench's workload. A SAIF needs the scope of the
# level's instance in the simulation.
if {$activity_kind eq "saif"} {
  set scope [setting SCOPE ""]
  if {$scope eq ""} {
    stop "a SAIF needs SCOPE"
  }
  read_saif -scope $scope $activity
} else {
  namespace eval ::so {}
  source $activity
}
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user saif}} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$annotated_pct < 95.0} {
  stop [format "%s gives the activity of %.1f%% of %d pins, under 95%%" $activity $annotated_pct $pins]
}

# groups
# Hold repair names its buffers hold and a number (the lane's hold_data flops are registers), and the
# spare cells are spare_*. Clock tree cells are buffers and
# inverters with an input on a net that the tree builder marked as a clock, its dummy loads included.
set group_names {
  "clock tree" "clock gates" registers "hold buffers" "other buffers" combinational macros lanes
  "spare cells" "taps and fill"
}
foreach group $group_names {
  dict set sums $group [list 0 0.0 0.0 0.0 0.0]
}
set unplaced {}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc group_of {inst} {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set liberty [$inst liberty_cell]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "sfc_lane" ? "lanes" : "macros"}]
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    return "taps and fill"
  }
  if {$liberty eq "NULL"} {
    return ""
  }
  if {[regexp {^hold\d+$} $name]} {
    return "hold buffers"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gates"
  }
  if {[$master isSequential]} {
    return registers
  }
  if {([$liberty is_buffer] || [$liberty is_inverter]) && [on_clock $db_inst]} {
    return "clock tree"
  }
  if {[$liberty is_buffer]} {
    return "other buffers"
  }
  if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
    return combinational
  }
  return ""
}

set instances [open $out/${level}_instances.tsv w]
puts $instances "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set group [group_of $inst]
  if {$group eq ""} {
    lappend unplaced "[get_full_name $inst] ([get_property $inst ref_name])"
    continue
  }
  set power [sta::instance_power $inst $scene]
  puts $instances [join [list [get_full_name $inst] [get_property $inst ref_name] $group {*}$power] "\t"]
  lassign $power internal switching leakage total
  lassign [dict get $sums $group] count sum_internal sum_switching sum_leakage sum_total
  dict set sums $group [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}
close $instances
if {[llength $unplaced]} {
  stop "[llength $unplaced] instances fall in no group, for example [lrange $unplaced 0 4]"
}

# the tool's own total
set tool_total ""
foreach line [split [capture { report_power -digits 8 }] "\n"] {
  puts $line
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set tool_total [list $internal $switching $leakage $total]
  }
}
if {$tool_total eq ""} {
  stop "report_power gives no total"
}
set sum [list 0.0 0.0 0.0 0.0]
dict for {group values} $sums {
  set sum [lmap a $sum b [lrange $values 1 end] { expr {$a + $b} }]
}
# report_power adds in single precision, which rounds each cell's power against the large running sum
# (0.5 uW at the top), so the sums are held to 0.01% of the level's total.
foreach column {internal switching leakage total} ours $sum tool $tool_total {
  if {abs($ours - $tool) > 1e-4 * [lindex $tool_total 3]} {
    stop [format "the groups' %s power is %.6f mW, report_power's %.6f mW" $column [expr {1e3 * $ours}] [expr {1e3 * $tool}]]
  }
}

# table, in mW
set table [open $out/${level}_groups.tsv w]
set text [open $out/${level}_groups.txt w]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
puts $text "power by group at TT, func: $odb, $spef, $activity ([format %.1f $annotated_pct]% of $pins pins)"
puts $text [format "%-17s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set lanes_mw 0.0
if {$level eq "sfc_top"} {
  set lanes_mw [expr {[lindex [dict get $sums lanes] 0] * $lane_mw}]
}
set grand_mw [expr {1e3 * [lindex $sum 3] + $lanes_mw}]
foreach group $group_names {
  lassign [dict get $sums $group] count internal switching leakage total
  set row [list $count [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
  if {$group eq "lanes"} {
    lset row 4 [expr {[lindex $row 4] + $lanes_mw}]
  }
  puts $table [join [list $group {*}$row] "\t"]
  puts $text [format "%-17s %7d %10.4f %10.4f %10.4f %10.4f %6.2f%%" $group {*}$row [expr {100.0 * [lindex $row 4] / $grand_mw}]]
}
set row [list [tcl::mathop::+ {*}[lmap {group values} $sums { lindex $values 0 }]] {*}[lmap value $sum { expr {1e3 * $value} }]]
puts $table [join [list "total of cells" {*}$row] "\t"]
puts $text [format "%-17s %7d %10.4f %10.4f %10.4f %10.4f" "total of cells" {*}$row]
puts $table [join [list "total with lanes" {*}[lrange $row 0 3] $grand_mw] "\t"]
puts $text [format "%-17s %7s %10s %10s %10s %10.4f" "total with lanes" "" "" "" "" $grand_mw]
if {$level eq "sfc_top"} {
  puts $text [format "each lane counts %.4f mW, the lane's own total" $lane_mw]
}
close $table
close $text
puts [exec cat $out/${level}_groups.txt]
puts [format "PASS %s: %.4f mW in %d groups, the cells' sum equals report_power's total" $level $grand_mw [llength $group_names]]
