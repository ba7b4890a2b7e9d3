# hold in scan shift
# The stages repair with the mission-mode SDC, which holds scan_en low and leaves the scan inputs
# untimed, so the shift paths get their own hold repair on the tree, in a session with the shift SDC.
set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The enable is left free: a clock gate whose SE is held at 1 passes no edge in the timer, which
# left the flops behind the gates, first flops of some segments among them, untimed here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(DESIGN_OUT)
