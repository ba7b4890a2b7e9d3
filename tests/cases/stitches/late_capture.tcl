# fails: stitch clocks
# Four buffers in front of one stitch's capture clock pin make that clock arrive about 40 ps late.
set capture {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
    set capture $inst
    break
  }
}
set clock_pin [$capture findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$capture getLocation] x y
foreach step {0 1 2 3} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] late_clock_$step]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block late_clock_net_$step]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin connect $net
