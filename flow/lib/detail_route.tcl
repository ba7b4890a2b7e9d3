set design $::env(DESIGN_IN)
source [file dirname [info script]]/setup.tcl
source $block_dir/place.tcl

# The guides come from the global route saved with the database.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_2_route"}]
detailed_route -output_drc $build/${stage}_drc.rpt -save_guide_updates -verbose 1
write_db $build/$stage.odb
