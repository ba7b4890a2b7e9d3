# read data logic beside its macro
# A counter macro's read data feeds both the count update beside its pins and the staging write
# multiplexers in the output buffer's channel, where global placement takes the multiplexers. Cells
# on a top macro's read data that stand beyond its middle, away from its pin edge, are moved to the
# pin edge at their pin's height, so that the read path starts beside the macro and only the
# multiplexer's output crosses to the staging macros.
proc pin_edge_side {inst} {
  set orientation [$inst getOrient]
  return [expr {$orientation in {MY R180} ? "east" : "west"}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "sfc_lane"} continue
  set box [$inst getBBox]
  set side [pin_edge_side $inst]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_x [expr {$side eq "east" ? [$box xMax] + [dbu 3.0] : [$box xMin] - [dbu 4.0]}]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || [$cell isFixed]} continue
      set x [lindex [$cell getLocation] 0]
      set away [expr {$side eq "east" ? $x < $middle : $x > $middle}]
      if {!$away} continue
      $cell setLocation $target_x $pin_y
      incr moved
    }
  }
}
utl::info FLW 92 "$moved cells on macro read data moved to their macro's pin edge"
