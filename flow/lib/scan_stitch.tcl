set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source [file dirname [info script]]/stitch.tcl
set block [ord::get_db_block]

# chains
source $block_dir/scan.tcl
dict for {chain cells} $chains {
  set longest [longest_stitch $cells]
  utl::info FLW 64 [format "chain %d: %d cells, longest stitch %.1f um" $chain [llength $cells] $longest]
}
write_chains $build/scan_chains.txt $chains

# port buffers, the scan enable tree and new nets
# New cells stand where their neighbours are and are legalized with the rest.
global_connect
estimate_parasitics -placement
buffer_ports
source [file dirname [info script]]/scan_enable.tcl
scan_enable_tree $block [expr {[info exists scan_enable_port_loads] ? $scan_enable_port_loads : ""}] \
  [expr {[info exists scan_enable_port_cell] ? $scan_enable_port_cell : "BUFx12f_ASAP7_75t_R"}]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
write_db $build/3_scan.odb
