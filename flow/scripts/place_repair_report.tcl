# REPAIRED PLACEMENT TIMING
# Worst setup and hold slack of each clock at both corners after the placement timing repair, and the
# worst paths behind them.
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_6_clock_slack.rpt w]
foreach corner_name $::env(CORNERS) {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_group $clock_name -path_delay $delay -corner $corner_name -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $report "$corner_name $clock_name $kind $slack"
    }
  }
}
close $report
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/3_6_worst_paths.rpt
