# REPAIR AFTER GLOBAL ROUTE
# Setup is repaired on the worst tenth of the failing endpoints for at most 1,000 moves, then hold at
# both corners, on parasitics from the global routes. The moved cells are legalized and their nets
# routed again incrementally.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -verbose
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 1000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
