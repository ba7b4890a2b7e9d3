# fails: vt_share, SLVT above 25% (every RVT cell of the lane takes its SLVT twin, in memory only)
if {$level eq "sfc_lane"} {
  foreach inst [$block getInsts] {
    # spare cells are dont-touch and keep their flavor
    if {[$inst isDoNotTouch]} continue
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}
