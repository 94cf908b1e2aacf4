# Slack figures in ps that the view session records and the read-back must reproduce. The port
# paths are compared on their own, because the reference pins of the mode SDC are replaced by
# numbers in the hand-off SDC and the worst slack of the block seldom runs through a port.
proc timing_figures {} {
  set figures {}
  foreach {side check} {max setup min hold} {
    dict set figures ${check}_worst [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    dict set figures ${check}_total [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
    foreach {name points} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set worst none
      foreach path_end [find_timing_paths {*}$points -path_delay $side -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      dict set figures ${check}_${name} $worst
    }
  }
  return $figures
}

# Endpoints whose hold slack is under the margin, worst first, as {pin slack} pairs in ps.
proc hold_endpoints {margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [[$path_end path] pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return [lsort -real -index 1 [lmap {pin slack} $found {list $pin $slack}]]
}
