source [file join [file dirname [info script]] session.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set worst_count 5

# ALL MODES AND CORNERS
if {![info exists ::env(CHECK_MODE)]} {
  set sessions {}
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      lappend sessions [list $mode $corner]
    }
  }
  set failed [run_sessions [file normalize [info script]] $sessions]
  if {[llength $failed] > 0} {
    puts "\nclock trees failed in: [join $failed {, }]"
    puts FAIL
    exit 1
  }
  puts "\nclock trees: insertion within $insertion_limit ps and skew within $skew_limit ps in both modes at SS, TT and FF"
  puts PASS
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# CLOCK PATH SLEW LIMITS
# OpenSTA keeps no readable copy of set_max_transition -clock_path, so the command is wrapped
# while the SDC is read and each clock-path limit is noted on the way through.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set operands {}
    foreach arg $args {
      if {![string match -* $arg]} {
        lappend operands $arg
      }
    }
    lassign $operands value clocks
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
        dict set ::slew_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

proc tree_of {path} {
  foreach pin [$path pins] {
    if {[regexp {^u_(\w+)_clk_mux\.} [get_full_name $pin] -> root]} {
      return "${root}_clk tree"
    }
  }
  return "no functional root"
}

proc check_trees {mode corner} {
  global insertion_limit skew_limit worst_count slew_limits
  load_corner $corner
  read_mode $mode
  rename set_max_transition {}
  rename sdc_set_max_transition set_max_transition

  set failures {}

  # SINKS
  # Register clock pins, and every clock pin of every macro, since a two-clock regfile is listed
  # by all_registers with only one of its clocks.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach master [macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  # INSERTION DELAY
  # The late arrival of the rising edge at each sink, with the SDC's derates. In shift every sink
  # is on scan_clk, and the domain is the functional tree that it hangs from.
  set unclocked {}
  set domains {}
  set every_sink {}
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "" || $path eq "NULL" || ![regexp {\^max (\S+) ([\^v]) \(clock prop} [$path tag] -> clock edge]} {
      lappend unclocked $name
      continue
    }
    set insertion [expr {[$path arrival] * 1e12}]
    if {$edge eq "v"} {
      set insertion [expr {$insertion - [lindex [get_property [get_clocks $clock] waveform] 1]}]
    }
    set domain [expr {$mode eq "shift" ? [tree_of $path] : $clock}]
    dict lappend domains $domain [list $insertion $name]
    lappend every_sink $insertion
  }

  puts "mode $mode, corner $corner, [dict size $sinks] sinks"
  puts [format "%-14s %7s %10s %10s %9s" domain sinks "first ps" "last ps" "skew ps"]
  dict for {domain entries} $domains {
    set entries [lsort -real -index 0 $entries]
    set first [lindex $entries 0 0]
    set last [lindex $entries end 0]
    set skew [expr {$last - $first}]
    puts [format "%-14s %7d %10.1f %10.1f %9.1f" $domain [llength $entries] $first $last $skew]
    if {$last > $insertion_limit} {
      lappend failures "$domain insertion [format %.1f $last] ps over $insertion_limit"
    }
    if {$skew > $skew_limit} {
      lappend failures "$domain skew [format %.1f $skew] ps over $skew_limit"
    }
  }
  # Shift clocks all trees from scan_clk, and no chain crosses from one tree to another, so the
  # spread across trees is left to hold repair and only printed.
  if {$mode eq "shift" && [llength $every_sink] > 0} {
    puts [format "%-14s %7d %10.1f %10.1f %9.1f  (across trees, not judged)" scan_clk [llength $every_sink] \
      [tcl::mathfunc::min {*}$every_sink] [tcl::mathfunc::max {*}$every_sink] \
      [expr {[tcl::mathfunc::max {*}$every_sink] - [tcl::mathfunc::min {*}$every_sink]}]]
  }
  dict for {domain entries} $domains {
    set entries [lsort -real -index 0 $entries]
    puts "$domain latest sinks:"
    foreach entry [lrange [lreverse $entries] 0 [expr {$worst_count - 1}]] {
      puts [format "  %8.1f ps  %s" {*}$entry]
    }
    puts "$domain earliest sinks:"
    foreach entry [lrange $entries 0 [expr {$worst_count - 1}]] {
      puts [format "  %8.1f ps  %s" {*}$entry]
    }
  }
  if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] sinks reached by no propagated clock, first [lindex $unclocked 0]"
  }

  # CLOCK PATH SLEW
  if {[dict size $slew_limits] == 0} {
    puts "clock-path slew: the $mode SDC sets no set_max_transition -clock_path, nothing to judge"
  } else {
    set pins_read 0
    set over {}
    foreach net [sta::find_all_clk_nets] {
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set limit ""
        foreach clock [get_property $pin clocks] {
          set name [get_name $clock]
          if {[dict exists $slew_limits $name] && ($limit eq "" || [dict get $slew_limits $name] < $limit)} {
            set limit [dict get $slew_limits $name]
          }
        }
        if {$limit eq ""} {
          continue
        }
        incr pins_read
        set slew [get_property $pin slew_max]
        lappend over [list [expr {$slew - $limit}] $slew $limit [get_full_name $pin]]
      }
    }
    set over [lsort -real -decreasing -index 0 $over]
    puts "clock-path slew: $pins_read tree pins read against [join [lmap {clock value} $slew_limits {string cat "$clock $value ps"}] {, }]"
    foreach entry [lrange $over 0 [expr {$worst_count - 1}]] {
      lassign $entry margin slew limit name
      puts [format "  %7.1f ps of %5.1f  %s" $slew $limit $name]
    }
    set violations 0
    foreach entry $over {
      if {[lindex $entry 0] > 0} {
        incr violations
      }
    }
    if {$pins_read == 0} {
      lappend failures "no clock tree pin carries a clock with a slew limit"
    } elseif {$violations > 0} {
      lappend failures "$violations clock tree pins over their slew limit"
    }
  }

  foreach failure $failures {
    puts "miss: $failure"
  }
  return [expr {[llength $failures] == 0}]
}

if {[catch {check_trees $mode $corner} passed]} {
  puts "error: $passed"
  set passed 0
}
puts "session [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
