# MACRO CLOCK PINS
# Each macro clock pin is clocked one stage ahead of the flops around it. A leaf is a buffer or a
# clock gate that drives flops. A pin within 15 um of the buffer above its nearest leaf gets one
# buffer beside that buffer, fed from the same net. A farther pin gets a buffer at the pin, fed by a
# relay that stands beside the buffer one level higher, because a long wire into the 25 fF macro
# pin gave slews of up to 230 ps at the slow corner. The relay drives the long wire alone, since a
# long wire hung on an upper net slowed every flop below it. The tree builder's dummy loads are
# buffers with no output net, and are passed over.
set block [ord::get_db_block]
set macro_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set near_limit 15000   ;# dbu

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

proc clock_output {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GCLK]
  }
  return $iterm
}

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
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
          continue
        }
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set drives_flops 0
        foreach sink [[$output getNet] getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isSequential] && ![string match ICG* [$sink_master getName]]} {
            set drives_flops 1
            break
          }
        }
        if {$drives_flops} {
          lappend leaves $inst
        }
        lappend next_nets [$output getNet]
      }
    }
    set nets $next_nets
  }
  return $leaves
}

# The buffer that drives inst's clock input, or "" at a mux or port.
proc clock_driver {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc place_buffer {master name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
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
    utl::error FLW 311 "No leaf under $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

  # Upper is the buffer that drives the leaf, top the one above it.
  set upper [clock_driver $nearest]
  if {$upper eq ""} {
    set upper $nearest
  }
  lassign [$upper getLocation] upper_x upper_y
  set upper_distance [expr {abs($upper_x - $pin_x) + abs($upper_y - $pin_y)}]
  set top [clock_driver $upper]

  incr macro_buffer_count
  set name macro_clock_buffer_$macro_buffer_count
  if {$upper_distance <= $near_limit || $top eq ""} {
    set source [[clock_input $upper] getNet]
    set pin_net [place_buffer $macro_clock_master $name $source $upper_x $upper_y]
    set fed "beside [$upper getName]"
  } else {
    set source [[clock_input $top] getNet]
    lassign [$top getLocation] top_x top_y
    set relay_net [place_buffer $macro_clock_master ${name}_relay $source $top_x $top_y]
    set pin_net [place_buffer $macro_clock_master $name $relay_net $pin_x $pin_y]
    set fed "at the pin, relay beside [$top getName]"
  }
  $iterm connect $pin_net
  utl::info FLW 312 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] buffered from [$source getName] $fed,\
    [format %.1f [expr {$upper_distance / 1000.0}]] um from [$upper getName]"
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
