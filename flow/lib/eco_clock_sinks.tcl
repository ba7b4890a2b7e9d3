set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# clock pins over the slew limit on the routed level, by their driver's SLVT flavor
# A leaf can keep a register far from its driver, or a small gate can drive a full cluster: on the
# fifth 1.1 build, the lane's clknet_leaf_57_clk_regs (BUFx8, LVT), which also serves a macro's
# clock pin 35 um away, reached sorted_data[15] and its stitch lockup latch 42 um west at 61.1 ps at
# TT, against sign-off's 60 ps, and at the top an ICGx1 (RVT) of the recompression's slots drove its
# ten pins at 61.2 ps. The driver of each clock pin over the wire ECO's limit (60 ps at TT with 3 ps
# in hand) takes the SLVT flavor of its cell, which has the same footprint and pins, so no wire
# moves. On that lane the two pins came to 57.0 ps, and the lane's abstract and its three timing
# views were the same, byte for byte, as before the swap.
if {$corners ne "TT"} {
  utl::error FLW 180 "the clock sink ECO reads slews at TT alone, not at $corners"
}
set clock_slew_limit 57.0

proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [regexp {^(clkbuf_|clkload)} [[$iterm getInst] getName]]} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend over $iterm
    }
  }
  return $over
}

set swapped {}
foreach iterm [clock_pins_over $clock_slew_limit] {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set master [$driver getMaster]
  set name [$master getName]
  if {[string match *_SL [$master getName]] || [dict exists $swapped [$driver getName]]} continue
  set flavor [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
  if {$flavor eq "NULL" || [$flavor getWidth] != [$master getWidth] || [$flavor getHeight] != [$master getHeight]} {
    utl::error FLW 181 "no SLVT flavor of $name with its footprint for [$driver getName]"
  }
  $driver swapMaster $flavor
  dict set swapped [$driver getName] $name
  utl::info FLW 182 [format "%s from %s to %s for %s/CLK" [$driver getName] $name [$flavor getName] [[$iterm getInst] getName]]
}
set left [clock_pins_over $clock_slew_limit]
foreach iterm $left {
  utl::warn FLW 183 [format "%s/CLK stays at %.1f ps at TT" [[$iterm getInst] getName] \
    [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] slew_max]]
}
utl::info FLW 184 "[dict size $swapped] clock drivers to SLVT; [llength $left] clock pins left over $clock_slew_limit ps at TT"
write_db $::env(DESIGN_OUT)
