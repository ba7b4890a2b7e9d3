# groups of loads by position, for the trees that the flow builds of its own

# loads {x y item} cut into groups of at most size, and at most span um along either side, by halving
# along the wider side
proc position_groups {loads size {span 1e9}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $size && max($width, $height) <= $span)} {
    return [list $loads]
  }
  set loads [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {max(2, int(ceil([llength $loads] / double($size))))}]
  set cut [expr {round([llength $loads] * double(($groups + 1) / 2) / $groups)}]
  return [concat [position_groups [lrange $loads 0 [expr {$cut - 1}]] $size $span] \
    [position_groups [lrange $loads $cut end] $size $span]]
}
