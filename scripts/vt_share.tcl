set limit_pct 25.0
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/sta/vt"}]
file mkdir $out

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Taps, fill and decap are no logic and are left out, as are macros and the lanes at the top.
proc count_flavors {level file} {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    stop "$file holds [$block getName], not $level"
  }
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
  }
  set counts [dict create R 0 L 0 SL 0 physical 0 blocks 0 lanes 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      dict incr counts blocks
      if {$master_name eq "sfc_lane"} {
        dict incr counts lanes
      }
    } elseif {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]] ||
              [string match CORE_ANTENNA* [$master getType]] || [string match DECAP* $master_name]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
      dict incr counts $flavor
    } else {
      stop "$level: $master_name ([$inst getName]) is of no known flavor"
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

set lane [count_flavors sfc_lane $::env(LANE_ODB)]
set top [count_flavors sfc_top $::env(TOP_ODB)]
set lane_copies [dict get $top lanes]
if {$lane_copies != 4} {
  stop "the top holds $lane_copies lanes, not 4"
}
set all {}
foreach key {R L SL physical} {
  dict set all $key [expr {[dict get $top $key] + $lane_copies * [dict get $lane $key]}]
}

set rows {}
set failures {}
foreach {label counts} [list "sfc_lane" $lane "sfc_top own" $top "all (top + 4 lanes)" $all] {
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    stop "$label has no cells"
  }
  set row [format "%-20s %8d" $label $cells]
  foreach flavor {R L SL} {
    append row [format " %8d %5.1f%%" [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
  }
  append row [format " %8d" [dict get $counts physical]]
  lappend rows $row
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  if {$share > $limit_pct} {
    lappend failures [format "%s: SLVT is %.1f%% of the cells, above %.0f%%" $label $share $limit_pct]
  }
}

set file [open $out/vt_share.txt w]
puts $file "cells of each threshold voltage flavor in $::env(LANE_ODB) and $::env(TOP_ODB)"
puts $file [format "%-20s %8s %15s %15s %15s %8s" level cells RVT LVT SLVT "tap/fill"]
foreach row $rows {
  puts $file $row
}
close $file
puts [exec cat $out/vt_share.txt]

if {[llength $failures]} {
  stop [join $failures "; "]
}
puts "PASS SLVT share at most $limit_pct% at every level and in all"
