# Mirroring of a placed database in a session of its own (called by cts.tcl).
# Reads MIRROR_IN, runs the detailed placer's mirroring and writes MIRROR_OUT: one line for each
# instance whose orientation it changed, with the instance's name and new orientation.
read_db $::env(MIRROR_IN)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set out [open $::env(MIRROR_OUT) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $out [list [$inst getName] [$inst getOrient]]
  }
}
close $out
