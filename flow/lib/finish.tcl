set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fill
# Filler cells alone: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# global_connect passes over dont-touch cells (the top's scan_out port buffers), so their supply
# pins are joined here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [$block findNet $pin]
      $iterm setSpecial
      $inst setDoNotTouch 1
    }
  }
}
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# parasitics and final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [string tolower $corners] {
  read_spef -corner $corner $build/6_final.spef
}

set reports $build/6_final.rpt
file delete $reports
foreach command {
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_clock_skew}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay min -group_path_count 10 -format end}
  {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
  {report_checks -path_delay min -fields {fanout cap slew} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_design_area
} {
  tee -file $reports -append $command
}
