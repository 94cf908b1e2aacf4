# SCAN OUTPUT GATES
# In functional mode scan_out would follow the last flop of each chain and be an output that no
# functional clock constrains. Each port is driven through an AND with scan_mode instead, so that it
# is held low outside test.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_mode [[$block findBTerm scan_mode] getNet]

set gated 0
while {[set port [$block findBTerm "scan_out\[$gated\]"]] ne "NULL"} {
  set chain_net [$port getNet]
  set tail [$chain_net getFirstOutput]
  if {$tail eq "NULL"} {
    utl::error FLW 711 "scan_out\[$gated\] has no driver"
  }

  set port_net [odb::dbNet_create $block scan_out_gated_$gated]
  $port disconnect
  $port connect $port_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$gated]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[[$tail getInst] getLocation]
  $gate setPlacementStatus PLACED
  incr gated
}
utl::info FLW 712 "Gated $gated scan outputs with scan_mode"
