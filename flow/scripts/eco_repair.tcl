# REPAIR ON THE ROUTED DATABASE
# One round for one mode (ECO_MODE func or shift), on the parasitics that eco_extract.tcl wrote for
# the same routed database: in func slew, capacitance, setup and hold, in shift slew, capacitance and
# hold, at the slow, typical and fast corners. The new and resized cells are legalized around the
# locked rest, the nets that they touch lose their wires and get new guides, and every other wire is
# kept as the router left it, patch wires included. eco_route.tcl then routes the nets without wires.
# Each mode needs its own session, because the two SDCs cannot be loaded together.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 320 "ECO_MODE must be func or shift, not $mode"
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco_timing {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# The fillers go before any parasitics are estimated. Removed later, they left the supply nets'
# parasitics invalid, and the shift round's repair_design stopped on it (EST-0104).
remove_fillers

# A net that the repair makes has no wire in the SPEF and was timed as a bare pin (EST-0027). Every
# net first gets a placement estimate, which the SPEF then replaces where it holds the net.
estimate_parasitics -placement

# The shift round starts from the func round's database, whose changed nets have lost their wires
# but keep the old ones in the SPEF. Timed on those, two pins that the func round had repaired
# stayed over the capacitance limit on build 17. These nets are left out of the SPEF, so that they
# keep their placement estimate.
set spef $::env(OBJECTS_DIR)/$::env(ECO_SPEF)
if {$mode eq "shift"} {
  set bare_file $::env(OBJECTS_DIR)/eco_shift_bare_nets.txt
  set bare [open $bare_file w]
  set bare_count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      puts $bare [$net getName]
      incr bare_count
    }
  }
  close $bare
  puts "ECO shift: $bare_count nets without wires"
  set shift_spef [file rootname $spef]_shift.spef
  exec python3 [file join [file dirname [info script]] spef_without_nets.py] $spef $bare_file \
    $shift_spef >@ stdout
  set spef $shift_spef
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port delays count from the register nearest the mean clock arrival, which the SDC picks when
# it is read. Read before the parasitics, it picked a register 13 ps late in shift (build 15, SS),
# against the sign-off's pick on the extraction, and the scan_in[6] chain head missed hold by that.
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
report_eco_timing "$mode before"

# CELL STATE
# Each instance's master, location and pin connections are kept, so that the instances and nets
# that the repair touches can be found afterwards.
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

set block [ord::get_db_block]
set before [instance_state $block]

global_route -start_incremental

# PORT BUFFERS
# The flow buffers the ports before the scan chains exist, so the scan ports (and scan_mode, whose
# gates come with them) meet logic directly. Each port whose net reaches anything but a buffer gets
# one at its pin. Hold buffers count as buffers, and the clock inputs belong to their trees.
proc buffer_bare_ports {block} {
  set clock_ports {core_clk rx_clk rec_clk scan_clk}
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set label [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer_$label \
      -net_name port_net_$label -net [get_nets [$net getName]] -location [list $x $y]
    lappend buffered [$bterm getName]
  }
  return $buffered
}

# REPAIR
# The new nets are timed on placement estimates until they are routed, so the electrical repair
# keeps a margin of 10% of each limit. scan_en and scan_mode are constant in both modes, so neither
# round would see their nets, and their case analysis is lifted for the electrical repair alone.
set test_ports [get_ports {scan_en scan_mode}]
proc repair_electrical {test_ports} {
  unset_case_analysis $test_ports
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 1 $test_ports
}

# The kit's hold buffers fall under the platform's dont-use pattern for xp cells, so they are
# allowed for the hold repair alone, as after global route.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
proc repair_hold {hold_cells} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $hold_cells
}

# SLEW LEFT BY THE REPAIR
# repair_design judges a net by its Steiner length, so it leaves loads whose slew comes from the
# resistance of the routed wire (build 15: five trunk buffers of one fanout tree at up to 386 ps
# behind 9.9 kOhm of M2 and M3). The slow loads of each such net get a buffer of their own, placed
# at their centre.
proc buffer_slow_loads {mode} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set slow [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![sta::Pin_is_load $pin] || [sta::Pin_net $pin] eq "NULL"} {
      continue
    }
    dict set slow [get_full_name [sta::Pin_net $pin]] $name $pin
  }
  set count 0
  dict for {net_name pins} $slow {
    set x 0.0
    set y 0.0
    foreach pin [dict values $pins] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
      set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
    }
    set x [expr {$x / [dict size $pins]}]
    set y [expr {$y / [dict size $pins]}]
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name slow_load_${mode}_$count \
      -net_name slow_load_net_${mode}_$count -load_pins [dict values $pins] -location [list $x $y]
  }
  puts "ECO $mode: buffers on the slow loads of $count nets"
}

if {$mode eq "func"} {
  set buffered [buffer_bare_ports $block]
  puts "ECO func: buffers on [llength $buffered] ports: $buffered"
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  buffer_slow_loads func
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_END_PERCENT) \
    -max_iterations 1000 -verbose
  repair_hold $hold_cells
  repair_design -slew_margin 10 -cap_margin 10 -verbose
} else {
  repair_electrical $test_ports
  unset_case_analysis $test_ports
  buffer_slow_loads shift
  set_case_analysis 1 $test_ports
  repair_hold $hold_cells

  # A hold buffer that drives a long scan hop broke the slew limit at its SI pin (build 15's func
  # round: u_ingress_fifo.rd_word[248] SI from 476.1 to 571.1 ps). The electrical repair therefore
  # runs once more after the hold repair, and the hold repair after it. Build 16's round still ended
  # its last hold repair with two pins over the capacitance limit (by 2.0 and 1.7 fF), so both rounds
  # end on an electrical pass.
  repair_electrical $test_ports
  repair_hold $hold_cells
  repair_electrical $test_ports
}
report_eco_timing "$mode repaired, new nets estimated"

# LEGALIZATION
# Only new and resized cells may move: the rest are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a pin of a new, removed, resized or moved cell, or on a pin that changed its net.
proc mark_nets {entry dirty_name} {
  upvar $dirty_name dirty
  foreach {pin net} [lindex $entry 2] {
    dict set dirty $net 1
  }
}

set dirty [dict create]
set after [instance_state $block]
set changed 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    mark_nets $entry dirty
    incr changed
  } elseif {[dict get $before $name] ne $entry} {
    mark_nets $entry dirty
    mark_nets [dict get $before $name] dirty
    incr changed
  }
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    mark_nets $entry dirty
    incr removed
  }
}

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

puts "ECO $mode: $changed cells new or changed, $removed removed, [dict size $dirty] nets to route again"
puts "ECO $mode: wires removed from [destroy_wires $block [dict keys $dirty]] nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Renamed into place, as the SPEF of eco_extract.tcl.
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
write_db $output.partial
file rename -force $output.partial $output
