# CORE CLOCK TREE
# The tree builder gave core_clk 9 levels under its root and up to 140 ps of balancing buffers, 500
# to 650 ps of insertion in all. This tree is built here instead, from the leaves up. Location
# clusters of at most 24 flops get a leaf buffer each, and leaf buffers are grouped by location,
# eight to a branch buffer, level by level, up to a centre buffer fed from a root buffer beside the
# mux. Every ungated flop is so the same number of stages below the centre.
#
# A clock gate takes about as long from clock to gated clock as two buffer stages (a trial tree
# gave about 70 ps against 35 ps a stage at the slow corner), so it stands in the place of two
# levels. Its own flops get leaf and branch buffers in the same way, and the gate joins the main
# tree two levels above the top of its own subtree.
source [file join [file dirname [info script]] location_clusters.tcl]

set leaf_size 32
set branch_size 8
set top_size 16
set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]

set mux [$block findInst u_core_clk_mux.u_mux]
set root_net [[$mux findITerm Y] getNet]
set ::core_clock_buffer_count 0

# Each group gets a buffer at its centre, fed from source_net until the next level is built.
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

# Leaf buffers, then branch buffers until at most size items are left. Returns the items and the
# number of buffer levels built.
proc build_levels {sinks source_net size leaf_size leaf_master branch_size branch_master} {
  if {[llength $sinks] <= $size} {
    return [list $sinks 0]
  }
  set items [drive_groups [split_sinks $sinks $leaf_size] $leaf_master $source_net]
  set levels 1
  while {[llength $items] > $size} {
    set items [drive_groups [split_sinks $items $branch_size] $branch_master $source_net]
    incr levels
  }
  return [list $items $levels]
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

# GATED SUBTREES
# A gate with up to 32 flops drives them directly; larger ones get leaf buffers and, over 192
# flops, branch buffers too. joins holds the gate inputs by the main tree level that drives them.
set joins {}
foreach gate_pin $gates {
  set gate [$gate_pin getInst]
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [sink_location $iterm] : [continue]}}]
  if {[llength $gated_sinks] <= 32} {
    set items $gated_sinks
    set levels 0
  } else {
    lassign [build_levels $gated_sinks $gated_net $branch_size $leaf_size $leaf_master $branch_size $branch_master] \
      items levels
  }
  lassign [group_centre $items] x y
  $gate setLocation $x $y
  dict lappend joins [expr {$levels + 2}] [sink_location $gate_pin]
}

# MAIN TREE
# Level numbers count buffer stages above the flops, so a gate over one level of leaf buffers
# joins the inputs of the level 3 buffers.
set items [drive_groups [split_sinks $flops $leaf_size] $leaf_master $root_net]
set level 1
set top_join [tcl::mathfunc::max 0 {*}[dict keys $joins]]
utl::info FLW 321 "core_clk: [llength $flops] flops under [llength $items] leaf buffers, [llength $gates] clock gates"
while {[llength $items] > $top_size || $top_join > $level} {
  set items [drive_groups [split_sinks $items $branch_size] $branch_master $root_net]
  incr level
  if {[dict exists $joins $level]} {
    set items [concat $items [dict get $joins $level]]
  }
  utl::info FLW 322 "core_clk: [llength $items] items at level $level"
}

# CENTRE AND ROOT
# The mux is held at the core_clk pin on the south edge. One wire runs from the root buffer beside
# it to the centre buffer, which sits at the middle of the top branch buffers, so that every sink
# shares that wire.
set centre [odb::dbInst_create $block $root_master core_clock_centre]
set centre_net [odb::dbNet_create $block core_clock_centre_net]
$centre_net setSigType CLOCK
foreach item $items {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $centre_net
}
[$centre findITerm Y] connect $centre_net
lassign [group_centre $items] x y
$centre setLocation $x $y
$centre setPlacementStatus PLACED

set root [odb::dbInst_create $block $root_master core_clock_root]
set trunk [odb::dbNet_create $block core_clock_trunk]
$trunk setSigType CLOCK
[$centre findITerm A] connect $trunk
[$root findITerm Y] connect $trunk
[$root findITerm A] connect $root_net
lassign [$mux getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
utl::info FLW 323 "core_clk: centre buffer drives [llength $items] items, [expr {$level + 2}] stages to every ungated flop"
