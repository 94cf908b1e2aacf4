# REPAIR AFTER GLOBAL ROUTE
# Setup is repaired on the worst tenth of the endpoints under the margin for at most 1,000 moves, then hold at
# both corners, on parasitics from the global routes. The moved cells are legalized and their nets
# routed again incrementally.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -verbose
# The extraction of the detailed route scatters slack around this estimate by about 16 ps (one standard
# deviation on build 15), so setup is repaired to a margin.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations 1000 -verbose
# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the platform's dont-use pattern for xp
# cells. With BUFx2 as the longest delay the hold repair stopped 87 ps short on run8's tree, and
# with them it met hold there with 858 buffers, so they are allowed for the hold repair alone.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
