# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own, fed from the tree one level above the nearest leaf
# buffer, so that the pin is clocked about one stage ahead of the flops around it. The pins hung on
# the leaf nets directly had slews of over 360 ps at the slow corner. The tree builder's dummy loads
# are buffers with no output net, and are passed over.
set block [ord::get_db_block]
set macro_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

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
set macro_buffer_count 0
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

  # The pin's own buffer takes about as long as a leaf buffer, so it is fed one level above the
  # leaf, from the input of the buffer that drives the leaf, to come a stage ahead of the flops. It
  # stands beside that buffer and drives the long wire to the pin itself, because a long wire hung
  # on the upper net slowed every flop below it (up to 100 ps in a trial on run7's placement).
  set source [[$nearest findITerm A] getNet]
  lassign [$nearest getLocation] buffer_x buffer_y
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
  }

  incr macro_buffer_count
  set buffer [odb::dbInst_create $block $macro_clock_master macro_clock_buffer_$macro_buffer_count]
  set branch [odb::dbNet_create $block macro_clock_net_$macro_buffer_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 312 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] buffered from [$source getName] above [$nearest getName],\
    [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}
detailed_placement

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

# Shift paths run from each flop's scan output to the next flop's scan input within one tree, so
# scan_en is released from case analysis for the repair and those paths get their hold buffers here,
# timed on the functional trees that scan_clk also drives. The SDC written after this step, which the
# later stages read, keeps scan_en free.
unset_case_analysis [get_ports scan_en]

# A trial run of the tree alone sets CTS_TIMING_REPAIR to 0.
# Setup is repaired as after placement, on the worst tenth of the failing endpoints and for at most
# 1,000 moves, because the stock call ran for over 90 minutes on run5 with its worst slack held at
# -203 ps. Hold is repaired after it at both corners, with the kit's hold buffers (HB1xp67 to
# HB4xp67) allowed for that repair alone: with BUFx2 as the longest delay it stopped 87 ps short on
# run8's tree, and with them it met hold there with 858 more buffers.
if {![info exists ::env(CTS_TIMING_REPAIR)] || $::env(CTS_TIMING_REPAIR)} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 1000 -verbose
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $hold_cells
  detailed_placement
}
check_placement -verbose
