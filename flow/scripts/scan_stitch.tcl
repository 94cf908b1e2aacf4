# SCAN CHAIN STITCHING
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# ROOT MUXES
# scan_clk reaches a root mux at each of its loads, or behind the port buffer once the ports are
# buffered. The mux's other clock input comes from a port that the SDC declares as a clock, and
# that clock names the domain.
set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

set muxes {}
set scan_clock_nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $scan_clock_nets] > 0} {
  set scan_clock_nets [lassign $scan_clock_nets net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set inputs 0
    set output_net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$inputs == 1 && $output_net ne "NULL"} {
      lappend scan_clock_nets $output_net
    } else {
      lappend muxes $cell
    }
  }
}

set domain_of_net [dict create]
foreach mux $muxes {
  set domain ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[dict exists $clock_of_port [$bterm getName]]} {
        set domain [dict get $clock_of_port [$bterm getName]]
      }
    }
  }
  if {$domain eq ""} {
    utl::error FLW 701 "[$mux getName] takes scan_clk but no functional clock"
  }
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set domain_of_net [$iterm getNet] $domain
    }
  }
}

# FLOP DOMAINS
# The CLK net of each scan flop is traced back to a root mux, through the CLK pin of a clock gate
# or the single input of a buffer or inverter. Every net passed on the way is remembered.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lappend flops $inst
  }
}

set domain_of_flop [dict create]
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set path {}
  while {![dict exists $domain_of_net $net]} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 702 "Clock net [$net getName] of [$flop getName] has no driver"
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[$cell findITerm CLK] ne "NULL" && [$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      utl::error FLW 703 "Clock of [$flop getName] passes [$cell getName] ([[$cell getMaster] getName])"
    }
  }
  set domain [dict get $domain_of_net $net]
  foreach visited $path {
    dict set domain_of_net $visited $domain
  }
  dict set domain_of_flop $flop $domain
}

# SAMPLING FLOPS
# A flop whose D comes, through buffers and inverters alone, from a port or from a flop of another
# domain is a synchronizer's first stage or a port register. It must not drive scan_out, because
# a port on the metastable stage breaks the synchronizer, so such flops are kept off chain ends.
set sampling [dict create]
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      dict set sampling $flop 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[dict exists $domain_of_flop $cell]} {
      if {[dict get $domain_of_flop $cell] ne [dict get $domain_of_flop $flop]} {
        dict set sampling $flop 1
      }
      break
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
}

# A flop that already drives a port would put two ports on one net at the chain end.
set drives_port [dict create]
foreach flop $flops {
  if {[llength [[[$flop findITerm QN] getNet] getBTerms]] > 0} {
    dict set drives_port $flop 1
  }
}

# CHAINS PER DOMAIN
set members [dict create]
dict for {flop domain} $domain_of_flop {
  dict lappend members $domain $flop
}

# Domains are numbered west to east by the mean x of their flops, as the data flows.
set weighted {}
dict for {domain domain_flops} $members {
  set sum 0
  foreach flop $domain_flops {
    incr sum [lindex [$flop getLocation] 0]
  }
  lappend weighted [list $domain [expr {$sum / [llength $domain_flops]}]]
}
set domains {}
foreach record [lsort -integer -index 1 $weighted] {
  lappend domains [lindex $record 0]
}
if {[llength $domains] > $chain_count} {
  utl::error FLW 704 "[llength $domains] clock domains for $chain_count scan chains"
}

# Every domain gets one chain, and each further chain goes to the domain whose chains are longest.
set chains_of [dict create]
foreach domain $domains {
  dict set chains_of $domain 1
}
for {set extra [llength $domains]} {$extra < $chain_count} {incr extra} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength [dict get $members $domain]]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# SERPENTINE ORDER
# Each domain's flops are cut into horizontal bands over their bounding box and walked band by band
# from the south, west to east and back. The band count minimizes the estimated wire length: the
# width once per band, plus a third of the band height for each flop.
set chains {}
set chain_domains {}
foreach domain $domains {
  set domain_flops [dict get $members $domain]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach flop $domain_flops {
    lassign [$flop getLocation] x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set width [expr {max($x_high - $x_low, 1)}]
  set height [expr {max($y_high - $y_low, 1)}]
  set bands [expr {max(1, round(sqrt([llength $domain_flops] * double($height) / (3.0 * $width))))}]
  set band_height [expr {double($height) / $bands}]
  utl::info FLW 709 [format "%s: %d flops over %.0f x %.0f um, %d bands of %.2f um, %d chains" \
    $domain [llength $domain_flops] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    $bands [expr {$band_height / $dbu}] [dict get $chains_of $domain]]

  set records {}
  foreach flop $domain_flops {
    lassign [$flop getLocation] x y
    set band [expr {min($bands - 1, int(($y - $y_low) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend records [list $band $along $flop]
  }
  set records [lsort -integer -index 1 $records]
  set records [lsort -integer -index 0 $records]
  set order {}
  foreach record $records {
    lappend order [lindex $record 2]
  }

  # Consecutive pieces of the walk, within one flop of each other in length.
  set pieces [dict get $chains_of $domain]
  set total [llength $order]
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($piece + 1) * $total / $pieces}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end

    # The last flop drives scan_out. When it may not, the nearest allowed flop before it moves to
    # the end.
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $chain $index]
      if {![dict exists $sampling $flop] && ![dict exists $drives_port $flop]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 705 "No flop of a $domain chain may end it"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    lappend chains $chain
    lappend chain_domains $domain
  }
}

# RECONNECT
# SI leaves the flop's own QN for the QN of the flop before it, or for scan_in at the head. The
# same script orders the chains again after the final global placement, when the scan ports have
# buffers and scan_out has its scan_mode gate, so each end is joined where the old chain met it.
# Buffers that repair adds inside a chain are not followed, so it must not run after repair_design.
set removed_ties 0
for {set number 0} {$number < $chain_count} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set port_loads [$net getITerms]
  if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getMTerm] getName] ne "SI"} {
    foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }

  foreach flop [lindex $chains $number] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The path from scan_out is walked back to the old tail or to the RTL's tie cell. At a gate the
  # input that a scan flop drives is taken, and the new tail joins at the last pin passed.
  set join [$block findBTerm "scan_out\[$number\]"]
  set join_net [$join getNet]
  set source "NULL"
  set source_inputs {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [$join_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $domain_of_flop $source]} {
      break
    }
    set source_inputs {}
    set next "NULL"
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend source_inputs $iterm
      set input_driver [[$iterm getNet] getFirstOutput]
      if {$input_driver ne "NULL" && [dict exists $domain_of_flop [$input_driver getInst]]} {
        set next $iterm
      }
    }
    if {$next eq "NULL" && [llength $source_inputs] == 1} {
      set next [lindex $source_inputs 0]
    }
    if {$next eq "NULL"} {
      break
    }
    set join $next
    set join_net [$next getNet]
  }
  $join disconnect
  $join connect $net

  # A tie cell that drove only scan_out goes with its net.
  if {$source ne "NULL" && ![dict exists $domain_of_flop $source] && [llength $source_inputs] == 0 \
      && [llength [$join_net getITerms]] == 1 && [llength [$join_net getBTerms]] == 0} {
    odb::dbInst_destroy $source
    odb::dbNet_destroy $join_net
    incr removed_ties
  }
}

# CHAIN LIST
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "chain order instance domain"
set stitched 0
for {set number 0} {$number < $chain_count} {incr number} {
  set chain [lindex $chains $number]
  set domain [lindex $chain_domains $number]
  set wire 0
  set previous ""
  set order 0
  foreach flop $chain {
    puts $chain_file "$number $order [$flop getName] $domain"
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    incr order
  }
  incr stitched [llength $chain]
  utl::info FLW 706 [format "Chain %d: %s, %d flops, %.0f um between flops, ends on %s" \
    $number $domain [llength $chain] [expr {double($wire) / $dbu}] [[lindex $chain end] getName]]
}
close $chain_file

if {$stitched != [llength $flops]} {
  utl::error FLW 707 "$stitched of [llength $flops] scan flops are on a chain"
}
utl::info FLW 708 "Stitched [llength $flops] flops into $chain_count chains,\
  [dict size $sampling] kept off chain ends, $removed_ties tie cells removed"
