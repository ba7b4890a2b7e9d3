# top M5 straps
# The top's M5 grid has one VDD and one VSS strap every step. Lanes stand at whole steps from the
# die's west edge, so every lane sees the straps at the same x in its own frame, whether placed R0 or MX.
set strap_step 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072

# pdngen centres the first strap of a step, the VSS strap, on the offset, and puts the VDD strap
# one spacing east of it, so the VSS strap stands at 0.24 to 0.36 um and the VDD strap at 0.432 to
# 0.552 um of each step. The top's floorplan check reads the straps back and fails if they stand
# anywhere else.
set strap_vss_x [expr {$strap_offset - $strap_width / 2}]
set strap_vdd_x [expr {$strap_vss_x + $strap_width + $strap_spacing}]

# A lane's M5 pin wire keeps 0.1 um clear of both straps of a step, since the router leaves the pin
# upward on M5 and a strap ending beside it breaks the M5 spacing.
set strap_clearance 0.1
set strap_window_start [expr {$strap_vss_x - $strap_clearance}]
set strap_window_end [expr {$strap_vdd_x + $strap_width + $strap_clearance}]

proc clear_of_straps {x} {
  global strap_step strap_window_start strap_window_end
  set phase [expr {fmod($x, $strap_step)}]
  return [expr {$phase < $strap_window_start || $phase > $strap_window_end}]
}
