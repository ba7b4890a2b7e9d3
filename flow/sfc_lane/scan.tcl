source [file dirname [info script]]/../lib/straps.tcl

# lane segments
# The flops are cut into four strips of equal count from west to east, one a segment, and each strip
# is taken in bands from the north edge southwards. The scan input pins are then moved above the
# first flops, and each segment's last flop drives its output pin through a buffer beside it.
set band 2.16
set chains {}
set flops [scan_flops $block]
foreach flop $flops {
  if {[clock_port [$flop findITerm CLK]] ne "clk"} {
    utl::error FLW 61 "[$flop getName] is not on clk"
  }
}

set segment 0
foreach strip [split_by $flops 0 4] {
  set order [shorten [serpentine $strip $band north 1] 12.0]
  dict set chains $segment [lmap flop $order { list $flop flop clk }]
  incr segment
}

# scan pins above the segment ends
# Each pin goes to the free M5 track nearest above its flop, at least one pin pitch from any other pin
# and clear of the top's straps.
set die_top [um [[$block getDieArea] yMax]]
set taken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    lappend taken [lindex [bterm_center $bterm] 0]
  }
}
proc free_track {x taken} {
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + 0.048 * $step}] [expr {$x - 0.048 * $step}]] {
      set track [expr {0.012 + round(($candidate - 0.012) / 0.048) * 0.048}]
      set clear 1
      foreach other $taken {
        if {abs($other - $track) < 0.288} {
          set clear 0
          break
        }
      }
      if {$clear && $track > 1.0 && [clear_of_straps $track]} {
        return $track
      }
    }
  }
  utl::error FLW 62 "no free pin track near $x"
}

dict for {segment cells} $chains {
  set first [lindex $cells 0 0]
  set last [lindex $cells end 0]
  foreach {pin inst} [list scan_in\[$segment\] $first scan_out\[$segment\] $last] {
    set x [free_track [lindex [inst_center $inst] 0] $taken]
    lappend taken $x
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.12}]] -pin_size {0.024 0.24}
  }
}

# stitching
dict for {segment cells} $chains {
  set source [[$block findBTerm scan_in\[$segment\]] getNet]
  set tail [stitch $block $source $cells]
  set port_net [free_output_port $block scan_out\[$segment\]]
  set driver [new_cell $block BUFx2_ASAP7_75t_R scan_out_driver_$segment [inst_center [lindex $cells end 0]]]
  [$driver findITerm A] connect $tail
  [$driver findITerm Y] connect $port_net
}
