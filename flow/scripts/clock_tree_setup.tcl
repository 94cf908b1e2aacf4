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
