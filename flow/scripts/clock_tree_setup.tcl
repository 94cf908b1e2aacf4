# CLOCK WIRES
# The platform estimates clock wires at the lower layers' 51 ohm/um. The trees are routed on M5 and
# M6, so the tree builder and the repair after it see M5's resistance instead.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the 22 macros on a tree of their own, clocked well before the flops.
# Their clock pins are taken off the tree's nets here and hung on the register tree once it is
# built (clock_tree_finish.tcl), one level above the flops, so that they are clocked early enough
# to cover the macros' input hold but within the skew limit.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend ::macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 301 "Took [llength $::macro_clock_pins] macro clock pins off the clock nets"

# CLOCK ROOTS
# Placement leaves each root mux near the middle of its flops, up to 200 um from its clock pin, and
# neither repair nor the tree builder buffers the clock nets ahead of it (a trial tree had slews of
# 0.8 to 1.2 ns on the mux inputs). Each mux and its select inverter go beside the functional clock
# pin, in SLVT. scan_clk reaches each far mux through a buffer of its own at the scan_clk pin, because
# one wire from the pin to all three muxes put 67 to 110 ps on every tree in shift.
set db [ord::get_db]
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set scan_pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]

# The port buffer that placement put on scan_clk is passed through, and removed once the muxes
# are fed from the new buffers.
set mux_inputs {}
set port_buffers {}
set nets [list $scan_clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend mux_inputs $iterm
    }
  }
}

set mux_count 0
set root_cells {}
foreach scan_input $mux_inputs {
  set mux [$scan_input getInst]
  set clock_pin ""
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "scan_clk"} {
        set clock_pin $bterm
      }
    }
  }
  if {$clock_pin eq ""} {
    utl::error FLW 302 "[$mux getName] has no functional clock pin"
  }
  set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [expr {[$pin_box yMax] + 1000}]

  # The mux and the cells of its wrapper, the select inverter among them
  set prefix [join [lrange [split [$mux getName] .] 0 end-1] .]
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} {
      set slvt [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
      if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend root_cells $inst
    }
  }

  # The select nets (scan_mode) now run a long way to the moved cells, so each gets a buffer there.
  set select_nets {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $iterm eq $scan_input} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string first "$prefix." [[$driver getInst] getName]] == 0} {
        continue
      }
      dict lappend select_nets [$net getName] $iterm
    }
  }
  set select_count 0
  dict for {net_name iterms} $select_nets {
    incr select_count
    set select_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] ${prefix}_select_buffer_$select_count]
    set select_net [odb::dbNet_create $block ${prefix}_select_$select_count]
    [$select_buffer findITerm A] connect [$block findNet $net_name]
    [$select_buffer findITerm Y] connect $select_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $select_net
    }
    $select_buffer setLocation $x $y
    $select_buffer setPlacementStatus PLACED
  }

  # A mux beside the scan_clk pin takes the port net itself. A far one gets a buffer at the scan_clk
  # pin that drives the wire to the mux alone.
  incr mux_count
  set scan_distance [expr {abs($x - [$scan_pin_box xMin]) + abs($y - [$scan_pin_box yMax])}]
  if {$scan_distance > 20000} {
    set spoke [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] scan_clock_spoke_$mux_count]
    set spoke_net [odb::dbNet_create $block scan_clock_spoke_net_$mux_count]
    $spoke_net setSigType CLOCK
    [$spoke findITerm A] connect $scan_clock_net
    [$spoke findITerm Y] connect $spoke_net
    $spoke setLocation [$scan_pin_box xMin] [expr {[$scan_pin_box yMax] + 1000}]
    $spoke setPlacementStatus PLACED
    $scan_input disconnect
    $scan_input connect $spoke_net
  } else {
    $scan_input disconnect
    $scan_input connect $scan_clock_net
  }
  # The tree builder put the root buffers of rx_clk and rec_clk at the middle of their flops, 100 to
  # 135 um from the mux, which then drove that wire itself (67 ps for the mux stage against 27 ps for
  # core_clk). A root buffer beside the mux now drives the root net, which keeps its name for the
  # tree builder. The core_clk tree adds its own (clock_tree_core.tcl).
  if {[$mux getName] ne "u_core_clk_mux.u_mux"} {
    set root_net [[$mux findITerm Y] getNet]
    set mux_net [odb::dbNet_create $block [$root_net getName]_mux]
    $mux_net setSigType CLOCK
    set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] ${prefix}_root_buffer]
    [$mux findITerm Y] disconnect
    [$mux findITerm Y] connect $mux_net
    [$root_buffer findITerm A] connect $mux_net
    [$root_buffer findITerm Y] connect $root_net
    $root_buffer setLocation $x $y
    $root_buffer setPlacementStatus PLACED
    lappend root_cells $root_buffer
  }
  utl::info FLW 303 "[$mux getName] placed at its [$clock_pin getName] pin, scan_clk buffered to it"
}

foreach buffer $port_buffers {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The tree builder moves every cell that it takes for a clock gate to the middle of its loads, the
# root muxes too, which left 105 um of wire from core_clk to its mux without a buffer. The moved
# cells are legalized here and then held where they are.
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] clock_gate_copies.tcl]
source [file join [file dirname [info script]] clock_tree_core.tcl]
