# LOAD
set project [file normalize [file dirname [info script]]/../..]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc

# STITCH
source $project/flow/scripts/scan_stitch.tcl

# WRITE
write_db $::env(RESULTS_DIR)/3_1_place_gp_skip_io_scan.odb
write_verilog $::env(RESULTS_DIR)/3_1_scan.v
