# MACRO CLOCK PINS
# Each macro clock pin goes on the input net of the nearest leaf buffer of its own tree, so that it is
# clocked one buffer stage ahead of the flops beside it. The tree builder's dummy loads are buffers
# with no output net, and are passed over.
set block [ord::get_db_block]

proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set drives_registers 0
        foreach sink [$output getITerms] {
          if {[[[$sink getInst] getMaster] isSequential]} {
            set drives_registers 1
            break
          }
        }
        if {$drives_registers} {
          lappend leaves $inst
        }
        lappend next_nets $output
      }
    }
    set nets $next_nets
  }
  return $leaves
}

set leaves_of_root {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set root_name [$root getName]
  if {![dict exists $leaves_of_root $root_name]} {
    dict set leaves_of_root $root_name [tree_leaves $root]
  }
  set leaves [dict get $leaves_of_root $root_name]
  if {![llength $leaves]} {
    utl::error FLW 311 "No leaf buffer under $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $iterm connect [[$nearest findITerm A] getNet]
  utl::info FLW 312 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the input of [$nearest getName],\
    [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}

# TIMING REPAIR
# Port budgets are written against the mean clock arrival at the port registers, so the SDC is read
# again now that the trees exist, and only then are setup and hold repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# A trial run of the tree alone sets CTS_TIMING_REPAIR to 0.
if {![info exists ::env(CTS_TIMING_REPAIR)] || $::env(CTS_TIMING_REPAIR)} {
  repair_timing_helper
  detailed_placement
}
check_placement -verbose
