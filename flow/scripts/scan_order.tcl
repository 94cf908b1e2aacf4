# CHAINS ON THE DETAILED PLACEMENT
# The chains were ordered on the global placement, and the resize step and detailed placement have
# moved the flops since, so they are ordered once more here, before the clock tree.
source [file join [file dirname [info script]] scan_stitch.tcl]

# LONG HOPS
# A link longer than SCAN_HOP_LIMIT gets evenly spaced buffers, so that no stretch of it is longer.
# The port links always get some, because every scan port is at the south centre while the rx_clk
# and rec_clk flops are in the west and east strips. The scan_out gate has moved beside its tail, so
# its link runs from there to the port.
set hop_limit [expr {$::env(SCAN_HOP_LIMIT) * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# A buffer that would land on a macro or its halo moves to the nearest side of it, and every buffer
# stays in the core.
set keep_outs {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set ::scan_core [list [$core xMin] [$core yMin] [expr {[$core xMax] - [$repeater_master getWidth]}] \
  [expr {[$core yMax] - [$repeater_master getHeight]}]]

proc clear_of_macros {x y keep_outs} {
  lassign $::scan_core x_min y_min x_max y_max
  set x [expr {min(max($x, $x_min), $x_max)}]
  set y [expr {min(max($y, $y_min), $y_max)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $keep_outs {
      lassign $box x_low y_low x_high y_high
      if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
        continue
      }
      set sides {}
      if {$x_low > $x_min} {
        lappend sides [list [expr {$x - $x_low}] $x_low $y]
      }
      if {$x_high < $x_max} {
        lappend sides [list [expr {$x_high - $x}] $x_high $y]
      }
      if {$y_low > $y_min} {
        lappend sides [list [expr {$y - $y_low}] $x $y_low]
      }
      if {$y_high < $y_max} {
        lappend sides [list [expr {$y_high - $y}] $x $y_high]
      }
      lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  list $x $y
}

# Points at equal steps along one of the two L-shaped paths, the one that crosses fewer macros.
proc repeater_points {from_x from_y to_x to_y count keep_outs} {
  set dx [expr {$to_x - $from_x}]
  set dy [expr {$to_y - $from_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set best {}
  set best_blocked inf
  foreach first {x y} {
    set points {}
    set blocked 0
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1)}]
      if {$first eq "x"} {
        set part [expr {min($along, abs($dx))}]
        set x [expr {$from_x + ($dx < 0 ? -$part : $part)}]
        set y [expr {$from_y + ($dy < 0 ? -($along - $part) : $along - $part)}]
      } else {
        set part [expr {min($along, abs($dy))}]
        set y [expr {$from_y + ($dy < 0 ? -$part : $part)}]
        set x [expr {$from_x + ($dx < 0 ? -($along - $part) : $along - $part)}]
      }
      foreach box $keep_outs {
        lassign $box x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
          incr blocked
        }
      }
      lappend points [clear_of_macros $x $y $keep_outs]
    }
    if {$blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
    }
  }
  return $best
}

# The buffers are chained from the driver's net, and the sink (an SI pin or the scan_out port) moves
# to the last one.
proc add_repeaters {block master net sink points} {
  set driven $net
  foreach point $points {
    set index [incr ::scan_repeater_count]
    while {[$block findInst scan_repeater_$index] ne "NULL"} {
      set index [incr ::scan_repeater_count]
    }
    set buffer [odb::dbInst_create $block $master scan_repeater_$index]
    set output [odb::dbNet_create $block scan_repeater_net_$index]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set driven $output
  }
  $sink disconnect
  $sink connect $driven
}

set ::scan_repeater_count 0
set long_links 0
set repeaters 0
for {set number 0} {$number < $chain_count} {incr number} {
  set chain [lindex $chains $number]
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  lassign [scan_port_place $in_port] ::scan_x(scan_in) ::scan_y(scan_in)
  lassign [scan_port_place $out_port] ::scan_x(scan_out) ::scan_y(scan_out)

  # Each link: driver, sink node, driven net, sink pin.
  set links [list [list scan_in [lindex $chain 0] [$in_port getNet] [[lindex $chain 0] findITerm SI]]]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set from [lindex $chain $index-1]
    set to [lindex $chain $index]
    lappend links [list $from $to [[$from findITerm QN] getNet] [$to findITerm SI]]
  }
  set gate [$block findInst scan_out_gate_$number]
  lappend links [list [lindex $chain end] scan_out [[$gate findITerm Y] getNet] $out_port]

  foreach link $links {
    lassign $link from to net sink
    set length [scan_hop $from $to]
    if {$length <= $hop_limit} {
      continue
    }
    set count [expr {int(ceil(double($length) / $hop_limit)) - 1}]
    set points [repeater_points $::scan_x($from) $::scan_y($from) $::scan_x($to) $::scan_y($to) $count $keep_outs]
    add_repeaters $block $repeater_master $net $sink $points
    incr long_links
    incr repeaters $count
  }
}
utl::info FLW 720 [format "%d links over %.0f um, %d buffers on them" $long_links \
  [expr {double($hop_limit) / $dbu}] $repeaters]

global_connect
detailed_placement

# SCAN NET REPAIR
# The functional SDC holds scan_in, scan_en and scan_mode at 0, and repair_design leaves constant
# nets alone. The resize step releases scan_en and scan_mode, but the nets from scan_in to the chain
# heads were never repaired (build 14: scan_in[5] into its head at 503 ps in the sign-off). All three
# ports are released here, as the shift constraints see them, and held again after the repair. The
# flops keep their size, as in the resize step, and the 10% margin is that of the repair after routing.
set flop_cells [get_lib_cells {*/SDFH* */SDFL* */DFF* */DHL* */DLL*}]
set_dont_use $flop_cells
set test_ports [get_ports {scan_in[*] scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 $test_ports
unset_dont_use $flop_cells
set_dont_use $::env(DONT_USE_CELLS)
