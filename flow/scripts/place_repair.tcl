source [file join [file dirname [info script]] placed_checks.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_order.tcl]

# PLACEMENT TIMING REPAIR
# Setup only; hold is repaired after the clock tree. The stock step repairs setup and hold together
# without progress lines and had not finished after 80 minutes on run2, while this one took 25
# minutes on run3. The clock tree then starts from the repaired placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 1000 -verbose
detailed_placement
global_connect

source [file join [file dirname [info script]] place_repair_report.tcl]
report_design_area
