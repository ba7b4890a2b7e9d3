# run store
# The four macros stand in a row on the south edge of the core, east of the block sorter. Each
# ping-pong pair faces a 12 um channel with its pin edges (u_ram0 mirrored and u_ram1 for pair 0,
# u_ram2 mirrored and u_ram3 for pair 1), which holds the BIST multiplexers and the hold buffers of
# both macros. The pairs stand back to back, and the merge unit sits above them in the north band.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]
if {[llength $rams] != 4} {
  utl::error FLW 10 "expected four run store macros, found [llength $rams]"
}

set core [[ord::get_db_block] getCoreArea]
set width 16.72
set channel 12.0
set bottom [expr {ceil([ord::dbu_to_microns [$core yMin]] / 0.432 - 1e-6) * 0.432}]
set east [expr {floor(([ord::dbu_to_microns [$core xMax]] - $width) / 0.432 + 1e-6) * 0.432}]
lassign $rams ram0 ram1 ram2 ram3
place_ram $ram3 [expr {$east}] $bottom R0
place_ram $ram2 [expr {$east - $channel - $width}] $bottom MY
place_ram $ram1 [expr {$east - $channel - 2 * $width}] $bottom R0
place_ram $ram0 [expr {$east - 2 * $channel - 3 * $width}] $bottom MY
