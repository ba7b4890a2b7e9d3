# hold buffers by the pin they serve
# Each buffer that hold repair inserted (instances named hold and a number, which leaves out the
# hold_data flops) is followed down its chain of buffers to the pins it feeds, and counted once for each
# kind of pin at the chain's end.
read_db $::env(ODB)
set block [ord::get_db_block]

proc end_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[regexp {^hold\d+$} [$cell getName]]} {
        lappend pins {*}[end_pins $cell]
      } else {
        lappend pins $load
      }
    }
  }
  return $pins
}

# endpoint kind of a pin, as the summary counts buffers
proc end_kind {pin} {
  if {[string match *dbBTerm* $pin]} {
    return port
  }
  set master [[$pin getInst] getMaster]
  set name [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    return "macro pin"
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] && $name eq "SI"} {
    return "SI pin"
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] && $name eq "D"} {
    return "D pin"
  }
  return other
}

set buffers 0
set kinds {}
set served {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr buffers
  set reached {}
  foreach pin [end_pins $inst] {
    dict set reached [end_kind $pin] 1
    if {[string match *dbBTerm* $pin]} {
      dict incr kinds port
      continue
    }
    set master [[$pin getInst] getMaster]
    set name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      set kind "macro $name"
    } elseif {[string match SDFH* [$master getName]]} {
      set kind "scan flop $name"
    } elseif {[string match ICG* [$master getName]]} {
      set kind "clock gate $name"
    } else {
      regsub {x.*} [$master getName] {} cell_kind
      set kind "$cell_kind $name"
    }
    dict incr kinds $kind
  }
  foreach kind [dict keys $reached] {
    dict incr served $kind
  }
  if {[dict size $reached] > 1} {
    dict incr served "more than one kind"
  }
}
puts [format "%s: %d hold buffers" [$block getName] $buffers]
foreach kind {"SI pin" "D pin" "macro pin" port other "more than one kind"} {
  puts [format "  buffers ending at %-20s %6d" $kind [expr {[dict exists $served $kind] ? [dict get $served $kind] : 0}]]
}
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
  puts [format "  %-24s %6d pins" $kind $count]
}
