# HIGH-FANOUT BUFFER TREES
# Nets with more than a few dozen sinks (scan_en, the synchronized resets, the pipeline hold enables
# and the row selects) get a buffer tree here, built bottom-up from location clusters of their sinks.
# Left to repair_design, such a net became a chain of up to seven slew buffers in series, about 30 ps
# each, on paths that were already too long. Clock, power and ground nets are left to the clock tree
# and the grid.
set fanout_limit 32
# A second pass, after the clock gate copies, names its cells apart from the first.
if {![info exists fanout_name]} {
  set fanout_name fanout
}
set cluster_size 16
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set block [ord::get_db_block]

source [file join [file dirname [info script]] location_clusters.tcl]

set buffered_nets 0
set buffer_count 0
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] > $fanout_limit} {
    lappend candidates [list $net $loads]
  }
}

foreach candidate $candidates {
  lassign $candidate net loads
  set sinks [lmap iterm $loads {sink_location $iterm}]
  set level 0
  while {[llength $sinks] > $cluster_size} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set next_sinks {}
    foreach group [split_sinks $sinks $cluster_size] {
      lassign [group_centre $group] x y

      incr buffer_count
      set buffer [odb::dbInst_create $block $master ${fanout_name}_buffer_$buffer_count]
      set branch [odb::dbNet_create $block ${fanout_name}_net_$buffer_count]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next_sinks [list [$buffer findITerm A] $x $y]
    }
    set sinks $next_sinks
    incr level
  }
  incr buffered_nets
}

utl::info FLW 201 "Buffered $buffered_nets nets of more than $fanout_limit loads with $buffer_count buffers"
