# hold buffers by the pin they serve
# Each buffer that hold repair inserted (instances hold*) is followed down its chain of buffers to the
# pins it feeds, and counted once for each kind of pin at the chain's end.
read_db $::env(ODB)
set block [ord::get_db_block]

proc end_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[string match hold* [$cell getName]]} {
        lappend pins {*}[end_pins $cell]
      } else {
        lappend pins $load
      }
    }
  }
  return $pins
}

set buffers 0
set kinds {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  foreach pin [end_pins $inst] {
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
}
puts [format "%s: %d hold buffers" [$block getName] $buffers]
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
  puts [format "  %-24s %6d pins" $kind $count]
}
