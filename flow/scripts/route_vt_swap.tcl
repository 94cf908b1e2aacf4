# SETUP BY THRESHOLD SWAP ON THE FINAL ROUTE
# The repair after routing times the first route, and its final route from guides moves every wire,
# so setup is repaired once more on that route's own extraction. Only threshold swaps are allowed. In
# the kit's LEF a cell's R, L and SL variants differ in the implant layer alone, so the wires stay
# valid and nothing is routed again. Hold is reported, not repaired, since a hold buffer would
# need a route.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_liberty_gates.tcl]
read_db $::env(RESULTS_DIR)/$::env(VT_INPUT)

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The final route's extraction is read. No extraction runs here, because it removes the router's
# patch wires from the database in memory.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(VT_SPEF)
}

# After the parasitics, so that the port delays count from the same register as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc report_vt_timing {label} {
  puts "VT $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
report_vt_timing before

# FOOTPRINTS
# Each instance's master, origin and orientation, to prove afterwards that only thresholds changed.
proc footprints {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set state [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set block [ord::get_db_block]
set before [footprints $block]

# A master swap reports the cell's nets to the global router, which crashes (signal 11 in
# addDirtyNet on build 14) unless an incremental session is open, and that session takes the wires
# off every net of a swapped cell (209 nets on build 14). The swaps are therefore only chosen here
# and written to a list, and flow/scripts/apply_vt_swaps.py makes them on the routed database in a
# session without the router.
global_route -start_incremental
# The sequence alone still let the last pass size three cells up and swap the pins of two on build 15,
# which the footprint check below caught, so every other move is switched off as well.
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_last_gasp \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -repair_tns 100 \
  -max_iterations 2000 -verbose

set after [footprints $block]
if {[dict size $after] != [dict size $before]} {
  utl::error FLW 340 "The threshold swap changed the instance count from [dict size $before] to [dict size $after]"
}
set swaps [open $::env(OBJECTS_DIR)/$::env(VT_SWAPS) w]
set swapped 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    utl::error FLW 341 "The threshold swap added $name"
  }
  set old [dict get $before $name]
  if {[lrange $old 1 end] ne [lrange $entry 1 end]} {
    utl::error FLW 342 "The threshold swap changed the footprint of $name: $old to $entry"
  }
  if {[lindex $old 0] ne [lindex $entry 0]} {
    puts $swaps "$name [lindex $old 0] [lindex $entry 0]"
    incr swapped
  }
}
close $swaps
puts "VT: $swapped cells to swap, no footprint changed"
report_vt_timing after

