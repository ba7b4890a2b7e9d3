# clock sinks by branch
# A sink belongs to the nearest clock gate above it, or to the free tree. Sinks are listed as
# {kind pin instance}, where kind is register, block (a macro or a hardened level) or gate.

proc clock_sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[string match ICG* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
  }
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return other
}

proc clock_walk {net owner depth} {
  upvar #0 clock_sinks sinks
  upvar #0 clock_buffer_owner buffer_owner
  if {$depth > 64} {
    utl::error FLW 80 "clock net [$net getName] is more than 64 cells deep"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set kind [clock_sink_kind $iterm]
    if {$kind in {register block gate}} {
      dict lappend sinks $owner [list $kind $pin $inst]
    }
    if {$kind eq "gate"} {
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        clock_walk $next [$inst getName] [expr {$depth + 1}]
      }
    } elseif {$kind eq "buffer"} {
      dict set buffer_owner [$inst getName] $owner
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_walk [$output getNet] $owner [expr {$depth + 1}]
        }
      }
    }
  }
}

# The free tree of the core clock is named free, and that of any other clock "free NAME".
proc clock_branches {block {clocks {}}} {
  global clock_sinks clock_buffer_owner
  set clock_sinks {}
  set clock_buffer_owner {}
  if {![llength $clocks]} {
    set clocks [all_clocks]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        clock_walk [$bterm getNet] [expr {$name eq "clk" ? "free" : "free $name"}] 0
      }
    }
  }
  return $clock_sinks
}

# midway between the early and late arrival of the rising edge, so that the derates cancel
# With several corners loaded, only the slow one (the first) counts.
proc clock_latency {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return {}
  }
  sta::find_timing_cmd 0
  set corner [expr {[llength $::corners] > 1 ? [string tolower [lindex $::corners 0]] : "\\S+"}]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# {owner {count mean}} over the registers of each branch
proc branch_means {branches} {
  set means {}
  dict for {owner sinks} $branches {
    set values {}
    foreach sink $sinks {
      lassign $sink kind pin
      if {$kind eq "register"} {
        set value [clock_latency $pin]
        if {$value ne {}} {
          lappend values $value
        }
      }
    }
    if {[llength $values]} {
      dict set means $owner [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  return $means
}

# registers on branch nets
# The tree builder leaves a register now and then on a net that drives leaf buffers, a level ahead of
# the leaves. Each such register moves to the nearest leaf below its net.
proc move_stray_registers {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set strays {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [clock_sink_kind $iterm]
      if {$kind eq "register"} {
        lappend strays $iterm
      } elseif {$kind eq "buffer"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
          if {![$load isOutputSignal] && [clock_sink_kind $load] eq "register"} {
            lappend leaves [list $inst $output]
            break
          }
        }
      }
    }
    if {![llength $leaves]} continue
    foreach iterm $strays {
      set here [iterm_center $iterm]
      set best {}
      set best_distance 1e9
      foreach leaf $leaves {
        set distance [manhattan $here [inst_center [lindex $leaf 0]]]
        if {$distance < $best_distance} {
          set best [lindex $leaf 1]
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 81 [format "%s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] [$best getName] $best_distance]
    }
  }
  return $moved
}

# spread of the branch means about the reference, weighted by register count
proc branch_cost {means reference} {
  set total 0
  set sum 0.0
  dict for {owner entry} $means {
    lassign $entry count mean
    incr total $count
    set sum [expr {$sum + $count * $mean}]
  }
  set target [expr {$reference eq "free" ? [lindex [dict get $means free] 1] : $sum / $total}]
  set cost 0.0
  dict for {owner entry} $means {
    lassign $entry count mean
    set cost [expr {$cost + $count * ($mean - $target) ** 2}]
  }
  return [list [expr {sqrt($cost / $total)}] $target]
}

proc shifted {means owners delay} {
  foreach owner $owners {
    dict set means $owner [list [lindex [dict get $means $owner] 0] [expr {[lindex [dict get $means $owner] 1] + $delay}]]
  }
  return $means
}

# branches, gates and blocks below a clock net, for a net that belongs to owner
proc clock_below {net owner} {
  global clock_sinks
  set saved $clock_sinks
  set clock_sinks {}
  clock_walk $net $owner 0
  set below $clock_sinks
  set clock_sinks $saved
  set owners {}
  set gates {}
  set blocks 0
  dict for {key sinks} $below {
    foreach sink $sinks {
      switch [lindex $sink 0] {
        register { if {$key ni $owners} { lappend owners $key } }
        gate { lappend gates [lindex $sink 2] }
        block { incr blocks }
      }
    }
  }
  return [list $owners $gates $blocks]
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Gated branches are balanced against the free tree by the tree builder's own delay buffers (delaybuf*),
# which are removed where the branches below them come late, and by delay buffers put ahead of a
# gate whose branch comes early. The reference is the mean over all registers, or the free tree alone.
# A move is taken only if it narrows the spread of the branch means by a tenth, keeps every enable slack above
# margin and moves no macro or hardened block.
proc balance_branches {block reference margin delay_cell} {
  set tried {}
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set branches [clock_branches $block [get_clocks clk]]
    set means [branch_means $branches]
    if {![dict exists $means free] || [dict size $means] < 2} {
      break
    }
    lassign [branch_cost $means $reference] cost target
    utl::info FLW 82 [format "round %d: branch means about %.1f ps, spread %.1f ps" $round $target $cost]
    set best {}
    set best_cost $cost

    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set name [$inst getName]
      if {![dict exists $::clock_buffer_owner $name]} continue
      lassign [clock_below $output [dict get $::clock_buffer_owner $name]] owners gates blocks
      if {$blocks || ![llength $owners] || ($reference eq "free" && "free" in $owners)} continue
      set delay [expr {[clock_latency $name/Y] - [clock_latency $name/A]}]
      set allowed 1
      foreach gate $gates {
        if {[get_property [sta::find_pin [$gate getName]/ENA] slack_max] - 1.1 * $delay < $margin} {
          set allowed 0
        }
      }
      if {!$allowed} continue
      set new_cost [lindex [branch_cost [shifted $means $owners [expr {-$delay}]] $reference] 0]
      if {$new_cost < 0.9 * $best_cost} {
        set best [list remove $inst $owners $delay]
        set best_cost $new_cost
      }
    }

    set step [expr {[info exists ::delay_step] ? $::delay_step : 25.0}]
    foreach owner [dict keys $means] {
      if {$owner eq "free" || $owner in $tried} continue
      set gate [$block findInst $owner]
      set owners [lindex [clock_below [[$gate findITerm GCLK] getNet] $owner] 0]
      set new_cost [lindex [branch_cost [shifted $means $owners $step] $reference] 0]
      if {$new_cost < 0.9 * $best_cost} {
        set best [list insert $gate $owners $step]
        set best_cost $new_cost
      }
    }

    if {$best eq {}} {
      break
    }
    lassign $best move inst owners delay
    if {$move eq "remove"} {
      utl::info FLW 83 [format "%s removed, %.1f ps earlier at %s" [$inst getName] $delay [join $owners {, }]]
      bypass_buffer $inst
    } else {
      set clock [$inst findITerm CLK]
      set name [$inst getName]
      set before [clock_latency $name/CLK]
      lassign [iterm_center $clock] x y
      set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [sta::find_pin $name/CLK]] \
        -load_pins [sta::find_pin $name/CLK] -location [list $x $y] -buffer_name gatedelay -net_name gatedelay_net]
      estimate_parasitics -placement
      set ::delay_step [expr {[clock_latency $name/CLK] - $before}]
      set new_cost [lindex [branch_cost [branch_means [clock_branches $block [get_clocks clk]]] $reference] 0]
      if {$new_cost < 0.9 * $cost} {
        utl::info FLW 84 [format "delay buffer ahead of %s, %.1f ps later at %s" $name $::delay_step [join $owners {, }]]
      } else {
        utl::info FLW 85 [format "delay buffer ahead of %s taken out again, %.1f ps overshoots" $name $::delay_step]
        bypass_buffer [[[$clock getNet] getFirstOutput] getInst]
        lappend tried $name
      }
    }
  }
  estimate_parasitics -placement
}
