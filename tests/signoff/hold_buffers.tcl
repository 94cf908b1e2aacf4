source [file join [file dirname [info script]] session.tcl]

set share_limit 10.0
set corners {slow typical fast}
set modes {func shift}

# Hold buffers are the resizer's hold* instances and any of the kit's delay cells (HB*), which
# synthesis never uses because the platform bars every *xp* cell.
proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB*_ASAP7_75t_* [[$inst getMaster] getName]]}]
}

# HOLD SLACK OF ONE MODE AND CORNER
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  if {[catch {
    load_corner $corner
    read_mode $mode
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
    set failing [sta::endpoint_violation_count min]
    puts [format "hold %s %s %.1f %.1f %d" $mode $corner $worst $total $failing]
  } message]} {
    puts "error: $message"
    exit 1
  }
  exit 0
}

if {[catch {
  # BUFFER AREA
  require_file $odb_file
  read_db $odb_file
  set cell_area 0.0
  set buffers {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} {
      dict update buffers [$master getName] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $area}]]
      }
    }
  }
  if {$cell_area == 0.0} {
    error "no standard cells in $odb_file"
  }

  puts "hold buffers in $odb_file"
  puts [format "%-24s %8s %12s" master cells "area um2"]
  set buffer_count 0
  set buffer_area 0.0
  dict for {master entry} $buffers {
    lassign $entry count area
    puts [format "%-24s %8d %12.2f" $master $count $area]
    incr buffer_count $count
    set buffer_area [expr {$buffer_area + $area}]
  }
  set share [expr {100.0 * $buffer_area / $cell_area}]
  puts [format "%-24s %8d %12.2f" total $buffer_count $buffer_area]
  puts [format "standard-cell area %.2f um2 (fill, decap and taps left out), hold buffers %.2f%%, limit %.1f%%" \
    $cell_area $share $share_limit]

  # HOLD SLACK BY CORNER
  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $mode $corner]
    }
  }
  set failed [run_sessions [file normalize [info script]] $sessions]

  puts "\nhold slack by corner"
  puts [format "%-8s %-6s %12s %12s %10s %8s %12s %8s" corner mode "worst ps" "total ps" "endpoints" buffers "area um2" share]
  foreach session $sessions {
    lassign $session mode corner
    set figures [list - - -]
    if {[dict exists $session_output $session]} {
      regexp -line "^hold $mode $corner (\\S+) (\\S+) (\\S+)$" [dict get $session_output $session] -> worst total failing
      if {[info exists worst]} {
        set figures [list $worst $total $failing]
        unset worst
      }
    }
    puts [format "%-8s %-6s %12s %12s %10s %8d %12.2f %7.2f%%" $corner $mode {*}$figures $buffer_count $buffer_area $share]
  }
  puts "slack is shown for the hand-off and judged by signoff"
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}

if {[llength $failed] > 0} {
  puts "hold slack could not be read in: [join $failed {, }]"
  puts FAIL
  exit 1
}
if {$share > $share_limit} {
  puts [format "hold buffers take %.2f%% of standard-cell area, over %.1f%%" $share $share_limit]
  puts FAIL
  exit 1
}
puts [format "hold buffers take %.2f%% of standard-cell area, within %.1f%%" $share $share_limit]
puts PASS
exit 0
