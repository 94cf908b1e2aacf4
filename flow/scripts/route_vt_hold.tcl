# HOLD BY THRESHOLD SWAP ON THE FINAL ROUTE
# A hold buffer would need a route, so hold left after the final route is repaired by moving cells of
# the failing paths to a slower threshold (SL to L, L to R), which the kit's LEF draws on the same
# footprint. One mode (VT_MODE) per session, at SS, TT and FF. func judges the setup cost of a swap
# on its own timing and writes every cell's func setup slack for the shift session, which has no func
# timing and so allows a swap only where func leaves a wide margin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]
read_db $::env(RESULTS_DIR)/$::env(VT_INPUT)

set mode $::env(VT_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 350 "VT_MODE must be func or shift, not $mode"
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(VT_SPEF)
}

# After the parasitics, so that the port delays count from the same register as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

set hold_target $::env(VT_HOLD_TARGET)
set setup_margin $::env(VT_HOLD_SETUP_MARGIN)
set func_guard $::env(VT_HOLD_FUNC_GUARD)

proc report_hold_timing {label} {
  puts "VT hold $::mode $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold endpoints under 0: [sta::endpoint_violation_count min]"
}
report_hold_timing before

# SLOWER THRESHOLDS
# The kit's RVT XOR, XNOR and half adder views at FF lack arcs that the SS views have (STA-1111), so
# those cells stop at L.
proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regexp {^(XOR|XNOR|HA)} $name]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc instance_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Func setup slack of every cell as the func session left it.
set guard_slack [dict create]
if {$mode eq "shift"} {
  set stream [open $::env(OBJECTS_DIR)/$::env(VT_FUNC_SLACKS)]
  while {[gets $stream line] >= 0} {
    dict set guard_slack [lindex $line 0] [lindex $line 1]
  }
  close $stream
  utl::info FLW 351 "[dict size $guard_slack] func setup slacks read"
}

# The clock gates, the capturing register and every cell without threshold variants stay as they are.
# The launching register comes last, since its swap slows every func path that it starts.
proc path_candidates {path_end} {
  set endpoint [get_property $path_end endpoint]
  set endpoint_inst ""
  if {![get_property $endpoint is_port]} {
    set endpoint_inst [get_full_name [get_cells -of_objects $endpoint]]
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[get_full_name $inst] eq $endpoint_inst || [string match ICG* $master] || [slower_master $master] eq ""} {
      continue
    }
    if {$inst ni $cells} {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}

# A slower driver must not bring a pin over the slew or capacitance limit.
proc swap_allowed {inst} {
  if {[sta::max_slew_violation_count] > $::slew_violations
      || [sta::max_capacitance_violation_count] > $::capacitance_violations} {
    return 0
  }
  if {$::mode eq "func"} {
    return [expr {[instance_setup_slack $inst] >= $::setup_margin}]
  }
  set name [get_full_name $inst]
  if {![dict exists $::guard_slack $name]} {
    return 0
  }
  return [expr {[dict get $::guard_slack $name] >= $::func_guard}]
}

# SWAPS
# As in the setup swaps, a master swap needs the router's incremental session, and the swaps are
# written to a list that flow/scripts/apply_vt_swaps.py makes on the routed database.
global_route -start_incremental

set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set db [ord::get_db]
set original [dict create]
set kept 0
set tried 0
for {set round 1} {$round <= 6} {incr round} {
  # Pins and instances only, because a swap invalidates the path objects.
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend failing [list [get_property $path_end endpoint] [path_candidates $path_end]]
  }
  if {[llength $failing] == 0} {
    break
  }
  set kept_before $kept
  foreach entry $failing {
    lassign $entry endpoint cells
    set slack [get_property $endpoint slack_min]
    # A cell can take two steps, SL to L and then L to R.
    foreach step {1 2} {
      foreach inst $cells {
        if {$slack >= $hold_target} {
          break
        }
        set old_master [get_property $inst ref_name]
        set new_master [slower_master $old_master]
        if {$new_master eq "" || [llength [get_lib_cells -quiet */$new_master]] == 0} {
          continue
        }
        set old_db_master [$db findMaster $old_master]
        set new_db_master [$db findMaster $new_master]
        if {$new_db_master eq "NULL" || [$new_db_master getWidth] != [$old_db_master getWidth]
            || [$new_db_master getHeight] != [$old_db_master getHeight]} {
          continue
        }
        incr tried
        set worst [sta::worst_slack -min]
        replace_cell $inst [lindex [get_lib_cells */$new_master] 0]
        set new_slack [get_property $endpoint slack_min]
        # A swap can lower a pin capacitance and so speed up the other loads of the driver before it.
        if {$new_slack <= $slack + 0.01 || [sta::worst_slack -min] < min($worst, $hold_target) - 0.01
            || ![swap_allowed $inst]} {
          replace_cell $inst [lindex [get_lib_cells */$old_master] 0]
          continue
        }
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $original $name]} {
          dict set original $name [list $inst $old_master]
        }
        set slack $new_slack
        incr kept
      }
    }
  }
  utl::info FLW 352 "round $round: [llength $failing] endpoints under $hold_target ps, [expr {$kept - $kept_before}] swaps kept"
  if {$kept == $kept_before} {
    break
  }
}

# The list holds each cell's master in the input database and its last one.
set swaps [open $::env(OBJECTS_DIR)/$::env(VT_SWAPS) w]
set swapped 0
dict for {name entry} $original {
  lassign $entry inst old_master
  set new_master [get_property $inst ref_name]
  if {$new_master ne $old_master} {
    puts $swaps "$name $old_master $new_master"
    incr swapped
  }
}
close $swaps
utl::info FLW 353 "$swapped cells to swap ($tried tried, $kept steps kept)"
report_hold_timing after
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# GUARD FOR THE SHIFT SESSION
# Cells that func does not time (scan-only hold buffers) count as unbounded.
if {$mode eq "func"} {
  set partial $::env(OBJECTS_DIR)/$::env(VT_FUNC_SLACKS).[pid]
  set stream [open $partial w]
  foreach inst [get_cells *] {
    if {[slower_master [get_property $inst ref_name]] eq ""} {
      continue
    }
    set slack [instance_setup_slack $inst]
    puts $stream [list [get_full_name $inst] [format %.2f [expr {min($slack, 1e6)}]]]
  }
  close $stream
  file rename -force $partial $::env(OBJECTS_DIR)/$::env(VT_FUNC_SLACKS)
}
