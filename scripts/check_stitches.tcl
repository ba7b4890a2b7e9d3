set root [file normalize [file dirname [info script]]/..]
set failed 0

proc result {ok name detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# A stitch passes when its capture clock arrives at most the allowance later than its launch clock
# at FF, as the hold check sees the two with the derates and without the common path's pessimism,
# or else when its hold is met without the hold buffers on it. The allowance is the least clock to
# QN of a scan flop at FF (31.5 ps in the final lane, 31.1 ps in the final top) less the largest
# sum of hold time, 10 ps uncertainty and wire that the tree stage read (18.5 and 22.9 ps), so a
# stitch within it meets hold without a buffer.
set allowances {sfc_lane {12.0 18.5} sfc_top {8.0 23.0}}
lassign [dict get $allowances $::env(BLOCK)] allowance offset
set stitch_corner ff

if {[catch {
  set design $::env(ODB)
  source $root/flow/lib/setup.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } elseif {[info exists ::env(SEGMENTS)]} {
    read_global_route_segments $::env(SEGMENTS)
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
  }
} message]} {
  result 0 setup $message
  exit 1
}

# the first stage of a synchronizer: the register meta of sfc_sync and sfc_reset_sync
proc synchronizer_first {name} {
  return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?\$} $name]
}

proc clock_edges {pin} {
  global stitch_corner
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \S+ \(clock prop\)} [$path tag] -> found] || $found ne $stitch_corner} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min" && ($early eq {} || $time < $early)} {
        set early $time
      } elseif {$side eq "max" && ($late eq {} || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  if {$early eq {} || $late eq {}} {
    error "no clock arrival at [get_full_name $pin] at $stitch_corner"
  }
  return [list $early $late]
}

# drivers of the clock tree from the root down to a net
proc tree_drivers {net} {
  set drivers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getBTermCount] > 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [lreverse $drivers]
}

# the scan flop whose QN reaches an SI pin, through buffers only, and the buffers on the way
proc launch_of {iterm} {
  set buffers 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list {} $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $buffers]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list {} $buffers]
    }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
  return [list {} $buffers]
}

if {[catch {
  report_worst_slack -min
  set stitches 0
  set buffered 0
  set over {}
  set worst -1e9
  set worst_name {}
  set skews {}
  set least_clock_to_q 1e9
  set held {}
  set held_failing 0
  set edges {}
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [launch_of [$inst findITerm SI]] launch buffers
    if {$launch eq {}} continue
    incr stitches
    if {$buffers > 0} {
      incr buffered
    }
    foreach flop [list $launch $inst] {
      if {![dict exists $edges $flop]} {
        dict set edges $flop [clock_edges [get_pins "[$flop getName]/CLK"]]
        set net [[$flop findITerm CLK] getNet]
        if {![dict exists $drivers [$net getName]]} {
          dict set drivers [$net getName] [tree_drivers $net]
        }
      }
    }
    lassign [dict get $edges $launch] launch_early launch_late
    lassign [dict get $edges $inst] capture_early capture_late
    set common {}
    foreach a [dict get $drivers [[[$launch findITerm CLK] getNet] getName]] b [dict get $drivers [[[$inst findITerm CLK] getNet] getName]] {
      if {$a ne $b} break
      set common $a
    }
    set pessimism 0.0
    if {$common ne {}} {
      lassign [clock_edges [get_pins $common]] common_early common_late
      set pessimism [expr {$common_late - $common_early}]
    }
    set skew [expr {$capture_late - $launch_early - $pessimism}]
    if {$skew > $worst} {
      set worst $skew
      set worst_name "[$launch getName] to [$inst getName]"
    }
    set qn [get_pins "[$launch getName]/QN"]
    set si [get_pins "[$inst getName]/SI"]
    set qn_arrival [expr {min([get_property $qn arrival_min_rise], [get_property $qn arrival_min_fall])}]
    set si_arrival [expr {min([get_property $si arrival_min_rise], [get_property $si arrival_min_fall])}]
    set unbuffered [expr {[get_property $si slack_min] - ($si_arrival - $qn_arrival)}]
    if {$skew > $allowance && $unbuffered < 0 && [synchronizer_first [$launch getName]]} {
      lappend held [format "%s to %s %.1f ps, hold %.1f ps with its %d buffers, %.1f ps without" [$launch getName] [$inst getName] \
        $skew [get_property $si slack_min] $buffers $unbuffered]
      if {[get_property $si slack_min] < 0} {
        incr held_failing
      }
    } elseif {$skew > $allowance && $unbuffered < 0} {
      lappend over [format "%s to %s %.1f ps, hold %.1f ps without its %d buffers" [$launch getName] [$inst getName] $skew $unbuffered $buffers]
    }
    if {[info exists ::env(SKEWS)]} {
      set apart [expr {max($launch_early + $launch_late, $capture_early + $capture_late) / 2}]
      if {$common ne {}} {
        set apart [expr {$apart - ($common_early + $common_late) / 2}]
      }
      lappend skews [list [$launch getName] [$inst getName] $skew $buffers $unbuffered $apart]
    }
    set clock_to_q [expr {$qn_arrival - $launch_early}]
    set least_clock_to_q [expr {min($least_clock_to_q, $clock_to_q)}]
  }
  if {[info exists ::env(SKEWS)]} {
    set out [open $::env(SKEWS) w]
    foreach entry $skews {
      puts $out [join $entry " "]
    }
    close $out
  }
  if {$stitches == 0} {
    error "no stitch from a scan flop's QN to another's SI"
  }
  result [expr {[llength $over] == 0}] "stitch clocks" \
    [format "%d stitches, %d over the %.0f ps allowance that miss hold without their buffers, latest capture %.1f ps after launch (%s) %s" \
    $stitches [llength $over] $allowance $worst $worst_name [lrange $over 0 2]]
  # A synchronizer's first stage takes no lockup latch (flow/lib/restitch.tcl and
  # flow/lib/eco_stitch_latches.tcl), since sign-off's crossing check requires it to feed the second
  # stage alone besides the next SI, so its stitch is left to its hold buffers. Such a stitch over the
  # allowance is listed here by name, and it passes only if it meets hold with its buffers.
  result [expr {$held_failing == 0}] "stitch synchronizers" \
    [format "%d stitches from a synchronizer's first stage over the allowance, left to their hold buffers, %d missing hold with them %s" \
    [llength $held] $held_failing $held]
  result [expr {$least_clock_to_q >= $allowance + $offset}] "stitch clock to QN" \
    [format "least clock to QN at %s %.1f ps, at least the allowance of %.0f ps and %.1f ps for hold time, uncertainty and wire" \
    $stitch_corner $least_clock_to_q $allowance $offset]
  puts [format "note: %d of %d stitches pass through hold buffers" $buffered $stitches]
} message]} {
  result 0 "stitch clocks" "could not run: $message"
}
puts "check_stitches: $failed failed"
exit [expr {$failed > 0}]
