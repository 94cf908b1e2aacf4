# CLOCK GATE COPIES
# The tree builder makes only the rx_clk and rec_clk root trees (CTS_ARGS lists their root nets),
# and builds nothing under a clock gate whose net is not listed: the record output's gates left 512
# flops on two unbuffered nets, clocked 800 to 920 ps late. Each gate of these two domains is
# therefore copied once for every location cluster of at most 16 of its flops within 30 um, and
# every gate and copy is an SLVT ICGx5, which drives its flops without a buffer. An ICGx3 over 32
# flops gave 54 to 61 ps of slew at the typical corner on the estimate and up to 93 ps on run8's
# extracted layout, against the sign-off's 60 ps. The enable nets that now exceed 32 loads get
# buffer trees as in the resize step. The core_clk gates keep subtrees of their own in
# clock_tree_core.tcl, since copies there did not shorten the enable paths and widened the skew.
source [file join [file dirname [info script]] location_clusters.tcl]

set gate_limit 16
set gate_span 30000   ;# dbu
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set core_root [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne $core_root} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

set copy_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [sink_location $iterm] : [continue]}}]
  set groups [split_compact $sinks $gate_limit $gate_span]
  if {[llength $groups] == 1} {
    continue
  }

  # The first group stays on the gate itself.
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  foreach group [lrange $groups 1 end] {
    incr copy_count
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy_count]
    set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$copy_count]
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
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 305 "Copied clock gates $copy_count times for clusters of at most $gate_limit flops"
set fanout_name gate_enable
source [file join [file dirname [info script]] fanout_buffers.tcl]
