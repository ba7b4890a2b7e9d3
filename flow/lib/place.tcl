set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
estimate_parasitics -placement

# electrical and setup repair at the slow corner
# repair_design leaves a net under case analysis unbuffered, so scan_en, which reaches every scan flop
# and clock gate, is repaired with its constant lifted for that step.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100

source [file dirname [info script]]/stitch.tcl
set block [ord::get_db_block]
source [file dirname [info script]]/spares.tcl
if {[file exists $block_dir/macro_logic.tcl]} {
  source $block_dir/macro_logic.tcl
}

# legal placement
# Legalization moves cells by up to a few um, so a second round of repair follows on the legal
# placement and is legalized in turn.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $build/3_place.rpt
file delete $reports
foreach command {
  report_tns
  report_wns
  {report_checks -path_delay max -group_path_count 20 -format end}
  {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_design_area
  report_cell_usage
} {
  tee -file $reports -append $command
}

# threshold voltage mix
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
set mix [open $reports a]
dict for {vt count} $counts {
  puts $mix [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $mix

write_db $build/3_place.odb
