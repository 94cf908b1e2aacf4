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

# CELL AND PORT PLACES
# Hops are measured between cell centres. Before the pins are placed (the first global placement)
# the ports have no place, and each walk then starts in the south-west of its strip.
array unset ::scan_x
array unset ::scan_y
foreach flop $flops {
  set box [$flop getBBox]
  set ::scan_x($flop) [expr {([$box xMin] + [$box xMax]) / 2}]
  set ::scan_y($flop) [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_place {bterm} {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_hop {from to} {
  expr {abs($::scan_x($from) - $::scan_x($to)) + abs($::scan_y($from) - $::scan_y($to))}
}

# HOP SHORTENING
# A 2-opt pass over the hops longer than threshold: a long hop and a second hop near it are replaced
# by the two hops that join their ends the other way, and the flops between are reversed. A move is
# taken only when it shortens the chain and both new hops are shorter than the long one. The first and
# last node stay in place.
proc shorten_hops {nodes threshold bucket} {
  set count [llength $nodes]
  for {set index 0} {$index < $count} {incr index} {
    set node [lindex $nodes $index]
    set position($node) $index
    lappend members([expr {$::scan_x($node) / $bucket}],[expr {$::scan_y($node) / $bucket}]) $node
  }

  set moves 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set pass_moves 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $nodes $i]
      set b [lindex $nodes $i+1]
      set old [scan_hop $a $b]
      if {$old <= $threshold} {
        continue
      }
      set best_gain 0
      set best {}
      foreach end {a b} {
        set centre [set $end]
        set column [expr {$::scan_x($centre) / $bucket}]
        set row [expr {$::scan_y($centre) / $bucket}]
        for {set dx -2} {$dx <= 2} {incr dx} {
          for {set dy -2} {$dy <= 2} {incr dy} {
            if {![info exists members([expr {$column + $dx}],[expr {$row + $dy}])]} {
              continue
            }
            foreach c $members([expr {$column + $dx}],[expr {$row + $dy}]) {
              set k $position($c)
              # Each case gives the two new hops and the span that is reversed.
              if {$end eq "a" && $k > $i + 1 && $k < $count - 1} {
                set d [lindex $nodes $k+1]
                set first [scan_hop $a $c]
                set second [scan_hop $b $d]
                set span [list [expr {$i + 1}] $k]
              } elseif {$end eq "a" && $k < $i} {
                set d [lindex $nodes $k+1]
                set first [scan_hop $c $a]
                set second [scan_hop $d $b]
                set span [list [expr {$k + 1}] $i]
              } elseif {$end eq "b" && $k > $i + 2} {
                set d [lindex $nodes $k-1]
                set first [scan_hop $a $d]
                set second [scan_hop $b $c]
                set span [list [expr {$i + 1}] [expr {$k - 1}]]
              } elseif {$end eq "b" && $k > 0 && $k < $i} {
                set d [lindex $nodes $k-1]
                set first [scan_hop $d $a]
                set second [scan_hop $c $b]
                set span [list $k $i]
              } else {
                continue
              }
              set gain [expr {$old + [scan_hop $c $d] - $first - $second}]
              if {$gain > $best_gain && $first < $old && $second < $old} {
                set best_gain $gain
                set best $span
              }
            }
          }
        }
      }
      if {$best eq {}} {
        continue
      }
      lassign $best low high
      set nodes [lreplace $nodes $low $high {*}[lreverse [lrange $nodes $low $high]]]
      for {set index $low} {$index <= $high} {incr index} {
        set position([lindex $nodes $index]) $index
      }
      incr pass_moves
    }
    incr moves $pass_moves
    if {$pass_moves == 0} {
      break
    }
  }
  return [list $nodes $moves]
}

# ORDER
# Each domain is cut into vertical strips of equal flop count, one for each of its chains, so the
# lengths differ by one flop at most. A strip is walked in an even number of columns, up one and down
# the next, so that its chain starts and ends at the south edge, where the scan ports are, and the
# walk starts in the column nearest the ports. The column count minimizes the estimated wire: the
# height once per column, plus a third of the column width for each flop.
set improve_above [expr {10 * $dbu}]
set bucket [expr {10 * $dbu}]
set chains {}
set chain_domains {}
foreach domain $domains {
  set records {}
  foreach flop [dict get $members $domain] {
    lappend records [list $::scan_x($flop) $flop]
  }
  set sorted {}
  foreach record [lsort -integer -index 0 $records] {
    lappend sorted [lindex $record 1]
  }

  set pieces [dict get $chains_of $domain]
  set total [llength $sorted]
  set start 0
  set column_counts {}
  set domain_moves 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($piece + 1) * $total / $pieces}]
    set strip [lrange $sorted $start [expr {$end - 1}]]
    set start $end

    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach flop $strip {
      set x_low [expr {min($x_low, $::scan_x($flop))}]
      set y_low [expr {min($y_low, $::scan_y($flop))}]
      set x_high [expr {max($x_high, $::scan_x($flop))}]
      set y_high [expr {max($y_high, $::scan_y($flop))}]
    }
    set width [expr {max($x_high - $x_low, 1)}]
    set height [expr {max($y_high - $y_low, 1)}]
    set columns [expr {max(2, 2 * round(sqrt([llength $strip] * double($width) / (3.0 * $height)) / 2))}]
    set column_width [expr {double($width) / $columns}]
    lappend column_counts $columns

    set number [llength $chains]
    set in_place [scan_port_place [$block findBTerm "scan_in\[$number\]"]]
    set from_east [expr {[llength $in_place] > 0 && [lindex $in_place 0] > ($x_low + $x_high) / 2}]
    set records {}
    foreach flop $strip {
      set column [expr {min($columns - 1, int(($::scan_x($flop) - $x_low) / $column_width))}]
      if {$from_east} {
        set column [expr {$columns - 1 - $column}]
      }
      set along [expr {$column % 2 ? -$::scan_y($flop) : $::scan_y($flop)}]
      lappend records [list $column $along $flop]
    }
    set records [lsort -integer -index 1 $records]
    set records [lsort -integer -index 0 $records]
    set chain {}
    foreach record $records {
      lappend chain [lindex $record 2]
    }

    # The last flop drives scan_out. When it may not, the allowed flop nearest to it moves to the end.
    set last [lindex $chain end]
    if {[dict exists $sampling $last] || [dict exists $drives_port $last]} {
      set nearest -1
      set nearest_hop inf
      for {set index 0} {$index < [llength $chain]} {incr index} {
        set flop [lindex $chain $index]
        if {![dict exists $sampling $flop] && ![dict exists $drives_port $flop] && [scan_hop $flop $last] < $nearest_hop} {
          set nearest $index
          set nearest_hop [scan_hop $flop $last]
        }
      }
      if {$nearest < 0} {
        utl::error FLW 705 "No flop of a $domain chain may end it"
      }
      set chain [concat [lreplace $chain $nearest $nearest] [list [lindex $chain $nearest]]]
    }

    # The scan_in port stands at the head of the walk, so that the head hop is shortened too.
    if {[llength $in_place] > 0} {
      lassign $in_place ::scan_x(scan_in) ::scan_y(scan_in)
      lassign [shorten_hops [linsert $chain 0 scan_in] $improve_above $bucket] chain moves
      set chain [lrange $chain 1 end]
    } else {
      lassign [shorten_hops $chain $improve_above $bucket] chain moves
    }
    incr domain_moves $moves
    lappend chains $chain
    lappend chain_domains $domain
  }
  utl::info FLW 709 "$domain: $total flops in $pieces strips of [join $column_counts {, }] columns,\
    $domain_moves hops shortened"
}

# RECONNECT
# SI leaves its old net for the QN of the flop before it, or for scan_in at the head. Buffers on the
# old links, from repair_design or an earlier order, are collected first and removed once nothing
# hangs on them. When scan_outputs.tcl has put in the scan_mode gate, the new tail joins the gate,
# which moves beside it and drives its port directly again.
set link_buffers [dict create]
set nets {}
for {set number 0} {$number < $chain_count} {incr number} {
  lappend nets [[$block findBTerm "scan_in\[$number\]"] getNet]
  set gate [$block findInst scan_out_gate_$number]
  if {$gate ne "NULL"} {
    lappend nets [[$gate findITerm Y] getNet]
  }
}
foreach flop $flops {
  lappend nets [[$flop findITerm QN] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $link_buffers $cell] \
        || ![string match {BUF*} [[$cell getMaster] getName]] && ![string match {HB*} [[$cell getMaster] getName]]} {
      continue
    }
    dict set link_buffers $cell 1
    set output [[$cell findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}

set removed_ties 0
for {set number 0} {$number < $chain_count} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set chain [lindex $chains $number]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$number\]"]
  set gate [$block findInst scan_out_gate_$number]
  if {$gate ne "NULL"} {
    set gate_net [[$gate findITerm Y] getNet]
    if {[$port getNet] ne $gate_net} {
      $port disconnect
      $port connect $gate_net
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    continue
  }

  # Before the gate exists, scan_out is driven by the RTL's tie cell or by the first order's tail.
  # The path from scan_out is walked back to one of them, and the new tail joins at the last pin
  # passed.
  set join $port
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

# Buffers left without a load go, and then any buffer that drove only them.
set removed_buffers 0
set removed 1
while {$removed > 0} {
  set removed 0
  foreach cell [dict keys $link_buffers] {
    set output [[$cell findITerm Y] getNet]
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
    }
    dict unset link_buffers $cell
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  incr removed_buffers $removed
}

# CHAIN LIST
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "chain order instance domain"
set stitched 0
for {set number 0} {$number < $chain_count} {incr number} {
  set chain [lindex $chains $number]
  set domain [lindex $chain_domains $number]
  set wire 0
  set longest 0
  set previous ""
  set order 0
  foreach flop $chain {
    puts $chain_file "$number $order [$flop getName] $domain"
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_hop $previous $flop]}]
      set longest [expr {max($longest, [scan_hop $previous $flop])}]
    }
    set previous $flop
    incr order
  }
  incr stitched [llength $chain]
  utl::info FLW 706 [format "Chain %d: %s, %d flops, %.0f um between flops, longest hop %.1f um, ends on %s" \
    $number $domain [llength $chain] [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] \
    [[lindex $chain end] getName]]
}
close $chain_file

if {$stitched != [llength $flops]} {
  utl::error FLW 707 "$stitched of [llength $flops] scan flops are on a chain"
}
utl::info FLW 708 "Stitched [llength $flops] flops into $chain_count chains,\
  [dict size $sampling] kept off chain ends, $removed_ties tie cells and $removed_buffers link buffers removed"
