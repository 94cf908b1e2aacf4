source [file join [file dirname [info script]] session.tcl]

# Synchronizer of each Gray-coded bus and its width in bits.
set gray_buses {
  u_ingress_fifo.u_write_gray_sync    7
  u_ingress_fifo.u_read_gray_sync     7
  u_ingress_fifo.u_overflow_gray_sync 4
  u_egress_fifo.u_write_gray_sync     8
  u_egress_fifo.u_read_gray_sync      8
}

# ALL CORNERS
if {![info exists ::env(CHECK_MODE)]} {
  set failed [run_sessions [file normalize [info script]] {{func slow} {func fast}}]
  if {[llength $failed] > 0} {
    puts "\nGray pointer bounds failed in: [join $failed {, }]"
    puts FAIL
    exit 1
  }
  puts "\nGray pointer bounds: every bit bounded by one destination period, no hold check, and met"
  puts PASS
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc check_buses {mode corner} {
  global gray_buses mode_sdc
  load_corner $corner
  read_mode $mode
  set failures {}

  # CONSTRAINT TEXT
  set sdc_file [open [dict get $mode_sdc $mode]]
  set sdc_text [read $sdc_file]
  close $sdc_file
  dict for {bus width} $gray_buses {
    set sync [string map {. \\.} $bus]
    if {![regexp -line "^\\s*set_max_delay .*$sync" $sdc_text]} {
      lappend failures "$bus: no set_max_delay names it in the $mode SDC"
    }
    if {![regexp -line "^\\s*set_false_path -hold .*$sync" $sdc_text]} {
      lappend failures "$bus: no set_false_path -hold names it in the $mode SDC"
    }
  }

  # NETLIST BUSES
  set found {}
  foreach cell [get_cells {u_ingress_fifo.*gray*sync.stage1_q* u_egress_fifo.*gray*sync.stage1_q*}] {
    regexp {^(.*)\.stage1_q} [get_full_name $cell] -> bus
    dict lappend found $bus $cell
  }
  dict for {bus cells} $found {
    if {![dict exists $gray_buses $bus]} {
      lappend failures "$bus: a Gray synchronizer that this check does not know"
    }
  }

  # PATHS OF EACH BIT
  puts "mode $mode, corner $corner"
  puts [format "%-46s %-44s %9s %9s %9s %9s" "first stage" "start" "bound ps" "period" "arrival" "slack"]
  dict for {bus width} $gray_buses {
    if {![dict exists $found $bus]} {
      lappend failures "$bus: no synchronizer flops in the netlist"
      continue
    }
    set cells [dict get $found $bus]
    if {[llength $cells] != $width} {
      lappend failures "$bus: [llength $cells] bits in the netlist, expected $width"
    }
    set arrivals {}
    foreach cell $cells {
      set capture [get_full_name $cell]
      set d_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
      set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        lappend failures "$capture: no timed path reaches D"
        continue
      }
      foreach path_end $ends {
        set start [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]]
        set period [get_property [$path_end target_clk] period]
        set arrival [expr {[$path_end data_arrival_time] * 1e12}]
        set slack [expr {[$path_end slack] * 1e12}]
        if {[$path_end is_path_delay]} {
          set bound [expr {([$path_end data_required_time] + [$path_end margin]) * 1e12}]
          set shown [format %.1f $bound]
        } else {
          set bound ""
          set shown "none"
        }
        puts [format "%-46s %-44s %9s %9.1f %9.1f %9.1f" $capture $start $shown $period $arrival $slack]
        lappend arrivals $arrival
        if {$bound eq ""} {
          lappend failures "$capture from $start: no set_max_delay, timed as a [get_name [$path_end target_clk]] path"
          continue
        }
        if {abs($bound - $period) > 0.5} {
          lappend failures "$capture from $start: bound [format %.1f $bound] ps, destination period $period ps"
        }
        if {$slack < 0} {
          lappend failures "$capture from $start: misses its bound by [format %.1f [expr {-$slack}]] ps"
        }
      }
      set hold_ends [find_timing_paths -to $d_pin -path_delay min -group_path_count 100 -endpoint_path_count 100]
      if {[llength $hold_ends] > 0} {
        lappend failures "$capture: hold is still checked, slack [format %.1f [expr {[[lindex $hold_ends 0] slack] * 1e12}]] ps"
      }
    }
    if {[llength $arrivals] > 0} {
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      puts [format "spread of arrivals on %s: %.1f ps over %d paths" $bus $spread [llength $arrivals]]
    }
  }

  foreach failure $failures {
    puts "miss: $failure"
  }
  return [expr {[llength $failures] == 0}]
}

if {[catch {check_buses $mode $corner} passed]} {
  puts "error: $passed"
  set passed 0
}
puts "session [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
