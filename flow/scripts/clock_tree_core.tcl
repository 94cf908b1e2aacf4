# CORE CLOCK TREE
# The tree builder gave core_clk 9 levels under its root and 500 to 650 ps of insertion, and a tree
# grown from the leaves up by location clusters left the top levels as stars of long wires, whose far
# ends came up to 97 ps after their near ones. This tree is built in two parts instead. Below, leaf
# buffers of at most 32 flops and the clock gates are grouped by location under branch buffers.
# Above, the sinks are cut into 64 regions of equal count, and each region's tap is fed through a
# tree of fanout four whose every node sits at the middle of its four children, so that the wires
# from a node to its children are about as long as each other.
#
# Every buffer of the tree is a BUFx12f. On run12's placement a BUFx24 in its place at any one
# level, from the root to the leaves, made the latest flop 2 to 7 ps later.
source [file join [file dirname [info script]] location_clusters.tcl]

set leaf_size 32
set leaf_span 30000   ;# half perimeter of a leaf cluster, dbu
set branch_size 8
set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set gate_size 16
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set node_master [$db findMaster BUFx12f_ASAP7_75t_SL]

set mux [$block findInst u_core_clk_mux.u_mux]
set root_net [[$mux findITerm Y] getNet]
set ::core_clock_buffer_count 0

# Each group gets a buffer at its centre, fed from source_net until the level above is built.
proc drive_groups {groups master source_net} {
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set count [incr ::core_clock_buffer_count]
    set buffer [odb::dbInst_create $block $master core_clock_buffer_$count]
    set net [odb::dbNet_create $block core_clock_net_$count]
    $net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source_net
    lassign [group_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [sink_location [$buffer findITerm A]]
  }
  return $inputs
}

# SINKS
set flops {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend flops [sink_location $iterm]
  }
}

# GATED FLOPS
# Every clock gate is copied for each location cluster of at most 16 of its flops, which it drives
# without a buffer, so that a gate stands in the place of a leaf buffer. An ICGx3 over 32 flops took
# 64 to 78 ps against about 30 ps for a leaf buffer, and an ICGx5 over 16 about 45 ps. The copies
# share the gate's enable and clock nets, and enable nets over 32 loads then get buffer trees.
# Leaf clusters and gate copies are also split until none spans more than 30 um. A leaf net is
# routed on M2 and M3 and detours around its far flops: on run8 a 20-flop net of 78 um was
# estimated at 36 ps of slew and extracted at 251 ps.
set region_items [drive_groups [split_compact $flops $leaf_size $leaf_span] $leaf_master $root_net]
set leaf_count [llength $region_items]
set copy_count 0
foreach gate_pin $gates {
  set gate [$gate_pin getInst]
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [sink_location $iterm] : [continue]}}]
  set copy_index 0
  foreach group [split_compact $gated_sinks $gate_size $leaf_span] {
    if {$copy_index == 0} {
      set copy $gate
    } else {
      incr copy_count
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy_$copy_index]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$copy_index]
      $copy_net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend region_items [sink_location [$copy findITerm CLK]]
    incr copy_index
  }
}
utl::info FLW 321 "core_clk: [llength $flops] flops under $leaf_count leaf buffers, [llength $gates] clock gates\
  with $copy_count copies"
set fanout_name core_gate_enable
source [file join [file dirname [info script]] fanout_buffers.tcl]

# REGIONS
# Leaf buffers and gates are cut into 64 regions of equal count. Each region gets branch buffers of
# at most eight items and a tap at their middle. With 16 regions each tap drove 13 to 20 branch
# buffers over up to 170 um, and that stage widened the spread of arrivals by 23 to 31 ps.
set tap_inputs {}
foreach region [split_into $region_items 64] {
  set branches [drive_groups [split_even $region $branch_size] $branch_master $root_net]
  lappend tap_inputs {*}[drive_groups [list $branches] $node_master $root_net]
}

# UPPER TREE
# The taps are taken four at a time in the order of the cuts, which keeps each four together.
proc middle_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set items $tap_inputs
set level 0
while {[llength $items] > 1} {
  set nodes {}
  for {set index 0} {$index < [llength $items]} {incr index 4} {
    set group [lrange $items $index [expr {$index + 3}]]
    set node [lindex [drive_groups [list $group] $node_master $root_net] 0]
    set buffer [[lindex $node 0] getInst]
    lassign [middle_of $group] x y
    $buffer setLocation $x $y
    lappend nodes [sink_location [lindex $node 0]]
  }
  set items $nodes
  incr level
  utl::info FLW 322 "core_clk: [llength $items] nodes at upper level $level"
}

# ROOT
# The mux is held at the core_clk pin on the south edge. The root buffer beside it drives the one
# wire to the top node.
set root [odb::dbInst_create $block $node_master core_clock_root]
set trunk [odb::dbNet_create $block core_clock_trunk]
$trunk setSigType CLOCK
set top_input [lindex $items 0 0]
$top_input disconnect
$top_input connect $trunk
[$root findITerm Y] connect $trunk
[$root findITerm A] connect $root_net
lassign [$mux getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
utl::info FLW 323 "core_clk: [expr {$level + 4}] stages from the root buffer to every ungated flop"
