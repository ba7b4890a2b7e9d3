set out $::env(SYNTH_OUT)

hierarchy -check -top $top
# State machines keep their RTL encoding, because the RTL comparison found the recoded TAP and
# decoder states no partner.
synth -top $top -flatten -noabc -nofsm
opt -purge

# register names
# Every register bit keeps its RTL name, so that equivalence matches registers by name.
splitnets
yosys rename -wire

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic
# ABC sees each input driven by a BUFx2 and each output loaded by four BUFx2 inputs.
setundef -zero
set constraints [open $out.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}
# yosys fills in {D} only in its own scripts
set template [open [file dirname [info script]]/delay.abc]
set script [open $out.abc w]
puts -nonewline $script [string map [list {{D}} $::env(SYNTH_DELAY)] [read $template]]
close $script
close $template
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_DELAY) -constr $out.abc.constr -script $out.abc

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# reports
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  lappend macro_libs -liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
tee -o $out.stat.txt stat {*}$liberty {*}$macro_libs

write_verilog -noattr -noexpr -nohex -nodec $out.v

# cell counts
proc count {selection} {
  regexp {\d+} [tee -q -s result.string select -count $selection] number
  return $number
}
set cells [count "$top/c:*"]
set summary [open $out.cells.txt w]
puts $summary [format "%-12s %s" level $top]
puts $summary [format "%-12s %d" cells $cells]
puts $summary [format "%-12s %d" flops [count "$top/t:DFF*"]]
puts $summary [format "%-12s %d" clock_gates [count "$top/t:ICG*"]]
puts $summary [format "%-12s %d" macros [count "$top/t:fakeram*"]]
puts $summary [format "%-12s %d" blocks [count "$top/t:sfc_*"]]
foreach {flavor suffix} {RVT R LVT L SLVT SL} {
  set number [count "$top/t:*_ASAP7_75t_$suffix"]
  puts $summary [format "%-12s %d (%.1f%%)" $flavor $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $summary
