# TIMING OF A ROUTED DATABASE
# One mode (ECO_MODE) at SS, TT and FF on the extraction of the same database. The two modes need
# sessions of their own, because their SDCs cannot be loaded together.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 322 "ECO_MODE must be func or shift, not $mode"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_SPEF)
}

# After the parasitics, so that the port delays count from the same register as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
puts $report "$::env(ECO_INPUT) $mode, parasitics $::env(ECO_SPEF)"
puts $report [format "%-8s %10s %12s %10s %12s" corner "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach corner $::env(CORNERS) {
  puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $report "setup endpoints under 0: [sta::endpoint_violation_count max]"
puts $report "hold endpoints under 0: [sta::endpoint_violation_count min]"
puts $report "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
close $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
