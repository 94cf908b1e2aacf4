source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# PLACEMENT TIMING REPAIR
# Setup only, for the placed timing figure; hold is repaired after the clock tree. The stock step
# repairs setup and hold together without progress lines and had not finished after 80 minutes on
# run2, while this one took 25 minutes on run3.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 1000 -verbose
detailed_placement

source [file join [file dirname [info script]] place_repair_report.tcl]
report_design_area
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
