# LOAD
set project [file normalize [file dirname [info script]]/../..]
set input 3_1_place_gp_skip_io.odb
if {[info exists ::env(SCAN_STITCH_INPUT)]} {
  set input $::env(SCAN_STITCH_INPUT)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 2_floorplan.sdc

# STITCH
source $project/flow/scripts/scan_stitch.tcl

# WRITE
set stem [file rootname $input]_scan
write_db $::env(RESULTS_DIR)/$stem.odb
write_verilog $::env(RESULTS_DIR)/$stem.v
