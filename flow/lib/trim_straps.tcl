# supply strap ends beside block pins
# A hardened block's M5 pin sits at its edge, and the router leaves the pin upward on M5. Where a
# supply strap of this level starts right beyond the edge in the pin's column, the wire's end and
# the strap's end stand closer than the M5 spacing, and the router can't move either. Such strap ends
# are pulled back from the pin, with the via stack onto the first row's rail that stood there. That
# rail keeps the stacks of its other straps.
proc trim_strap_ends {block layer_name clearance} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [ord::microns_to_dbu 0.072]
  set pull [ord::microns_to_dbu $clearance]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            set on_layer 1
          }
        }
      }
      if {$on_layer} {
        lappend pins [$iterm getBBox]
      }
    }
  }

  set trimmed 0
  set removed_vias 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set vias {}
      set straps {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box getTechLayer] eq $layer} {
          lappend straps $box
        }
      }
      foreach box $straps {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set new_y0 $y0
        set new_y1 $y1
        foreach pin $pins {
          if {[$pin xMin] - $x1 >= $margin || $x0 - [$pin xMax] >= $margin} continue
          if {$y0 >= [$pin yMax] && $y0 - [$pin yMax] < $pull} {
            set new_y0 [expr {max($new_y0, [$pin yMax] + $pull)}]
          }
          if {$y1 <= [$pin yMin] && [$pin yMin] - $y1 < $pull} {
            set new_y1 [expr {min($new_y1, [$pin yMin] - $pull)}]
          }
        }
        if {$new_y0 == $y0 && $new_y1 == $y1} continue
        set kept {}
        foreach via $vias {
          lassign $via via_box vx0 vy0 vx1 vy1
          if {$vx1 > $x0 && $vx0 < $x1 && (($vy0 < $new_y0 && $vy1 > $y0) || ($vy1 > $new_y1 && $vy0 < $y1))} {
            odb::dbSBox_destroy $via_box
            incr removed_vias
          } else {
            lappend kept $via
          }
        }
        set vias $kept
        if {$new_y1 - $new_y0 < $pull} {
          utl::error FLW 91 "the strap of $net_name at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] would vanish"
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 $shape
        utl::info FLW 92 [format "%s strap at x %.3f: %.3f to %.3f um, was %.3f to %.3f um" $net_name \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $new_y0] [ord::dbu_to_microns $new_y1] \
          [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
        incr trimmed
      }
    }
  }
  utl::info FLW 93 "$trimmed $layer_name strap ends pulled back from block pins, $removed_vias vias removed with them"
}
